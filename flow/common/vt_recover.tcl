# SLVT SHARE
# SLVT must stay within 25% of the standard cells, and synthesis and timing
# repair use more. Cells go back to their LVT twin, which has the same
# footprint, starting with those that have the most setup slack around them,
# until the share is down to VT_SHARE_TARGET. Tree cells and clock gates are
# left as the tree builder made them.
set vt_target [expr {[info exists ::env(VT_SHARE_TARGET)] ? $::env(VT_SHARE_TARGET) : 24.0}]
set vt_guard [expr {[info exists ::env(VT_SWAP_GUARD_PS)] ? $::env(VT_SWAP_GUARD_PS) : 20.0}]
set vt_setup_scene slow
set vt_hold_scene fast

proc vt_pin_slack {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL"} {
    return 1e30
  }
  set slack [sta::pin_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# Worst setup slack in ps at the signal pins of an instance and at the drivers
# of its inputs. The drivers count because a new input capacitance also slows
# their other loads.
proc vt_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set worst [expr {min($worst, [vt_pin_slack [$inst getName] [[$iterm getMTerm] getName]])}]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set worst [expr {min($worst, [vt_pin_slack [[$driver getInst] getName] [[$driver getMTerm] getName]])}]
      }
    }
  }
  return $worst
}

# SLVT to LVT or back. A master swap drops the estimated parasitics of the
# instance's nets, so they are estimated again at once. Extracted parasitics
# are kept by the swap: where the caller has read an extraction it sets
# ::vt_extracted, and nothing is estimated. With an extraction read and
# placement set as the source for changed nets (eco.tcl), the estimate of
# an extracted net crashed OpenROAD (segmentation fault in the engine's ECO
# at its first swap, eighth pass).
proc vt_flip {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} {
    set twin [regsub {_SL$} $name _L]
  } else {
    set twin [regsub {_L$} $name _SL]
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  if {![est::have_estimated_parasitics] || ([info exists ::vt_extracted] && $::vt_extracted)} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [$pin net] ne "NULL"} {
      est::estimate_parasitic_net [$pin net]
    }
  }
}

# Required times are brought up to date first, because after a swap the
# incremental worst slack can return a stale required time of zero (seen on
# the multicycle scan_en paths, worst slack -1,187 ps where report_checks gave
# -6 ps).
proc vt_worst {min_max scene} {
  sta::find_requireds
  return [sta::worst_slack $min_max -scene $scene]
}

# Swapped cells that pull setup below the floor from outside their own paths,
# found by halves. A flop's clock pin, for one, loads the tree. Returns the
# cells that stay LVT.
proc vt_settle {cells} {
  foreach inst $cells {
    vt_flip $inst
  }
  if {[llength $cells] == 1} {
    return {}
  }
  set kept {}
  set half [expr {[llength $cells] / 2}]
  foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] {
    foreach inst $part {
      vt_flip $inst
    }
    if {[vt_worst -max $::vt_setup_scene] >= $::vt_floor} {
      lappend kept {*}$part
    } else {
      lappend kept {*}[vt_settle $part]
    }
  }
  return $kept
}

proc vt_share {slvt cells} {
  return [format "%.1f%%" [expr {100.0 * $slvt / $cells}]]
}

set vt_start [clock seconds]
set block [ord::get_db_block]
set vt_setup_before [vt_worst -max $vt_setup_scene]
set vt_hold_before [vt_worst -min $vt_hold_scene]
set vt_floor [expr {min($vt_guard, $vt_setup_before)}]

# CELLS
# Physical cells (taps, fillers) are not in the netlist and are not counted.
set vt_cells 0
set vt_slvt 0
set vt_tree 0
set vt_candidates {}
array unset vt_has_twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} continue
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  incr vt_cells
  if {$flavour ne "SL"} continue
  incr vt_slvt

  set tree [string match ICG* $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set tree 1
    }
  }
  if {$tree} {
    incr vt_tree
    continue
  }
  if {[$inst isDoNotTouch]} continue

  # The twin needs a LEF view and a Liberty view at every corner.
  if {![info exists vt_has_twin($name)]} {
    set twin [regsub {_SL$} $name _L]
    set vt_has_twin($name) [expr {[[ord::get_db] findMaster $twin] ne "NULL" &&
                                  [llength [get_lib_cells -quiet */$twin]] >= [llength $::env(CORNERS)]}]
  }
  if {$vt_has_twin($name)} {
    lappend vt_candidates $inst
  }
}
set vt_slvt_before $vt_slvt
set vt_limit [expr {int(floor($vt_target * $vt_cells / 100.0))}]
set vt_needed [expr {$vt_slvt - $vt_limit}]
puts "vt recover: $vt_slvt SLVT of $vt_cells cells, $vt_tree in the clock tree left alone,\
  [llength $vt_candidates] with an LVT twin, [expr {max(0, $vt_needed)}] to swap for [format %.1f $vt_target]%"

# RANKING
# A cell already near a path below the guard would only fail.
set vt_queue {}
if {$vt_needed > 0} {
  foreach inst $vt_candidates {
    set slack [vt_slack $inst]
    if {$slack >= $vt_guard} {
      lappend vt_queue [list $inst $slack]
    }
  }
}
set vt_queue [lsort -real -decreasing -index 1 $vt_queue]
puts "vt recover: [llength $vt_queue] candidates with [format %.0f $vt_guard] ps of setup slack or more,\
  setup floor [format %.1f $vt_floor] ps"

# BATCHES
# A cell that leaves a path below the guard goes back and is not tried again.
set vt_batch_size [expr {max(1, int(ceil(0.05 * $vt_needed)))}]
set vt_batch 0
set vt_setup $vt_setup_before
while {$vt_slvt > $vt_limit && [llength $vt_queue]} {
  incr vt_batch
  set count [expr {min($vt_batch_size, $vt_slvt - $vt_limit)}]
  set batch [lmap entry [lrange $vt_queue 0 [expr {$count - 1}]] {lindex $entry 0}]
  set vt_queue [lrange $vt_queue $count end]

  foreach inst $batch {
    vt_flip $inst
  }

  # Every slack is read before any cell goes back, so that timing is updated
  # once and not after each cell.
  set kept {}
  set failed {}
  foreach inst $batch {
    if {[vt_slack $inst] < $vt_guard} {
      lappend failed $inst
    } else {
      lappend kept $inst
    }
  }
  foreach inst $failed {
    vt_flip $inst
  }
  set vt_setup [vt_worst -max $vt_setup_scene]
  if {$vt_setup < $vt_floor && [llength $kept]} {
    set kept [vt_settle $kept]
    set vt_setup [vt_worst -max $vt_setup_scene]
  }

  incr vt_slvt [expr {-[llength $kept]}]
  puts [format "vt recover: batch %d, %d swapped, %d back, SLVT %s, setup %s %.1f ps" \
    $vt_batch [llength $kept] [expr {[llength $batch] - [llength $kept]}] \
    [vt_share $vt_slvt $vt_cells] $vt_setup_scene $vt_setup]
}

# RESULT
set vt_hold [vt_worst -min $vt_hold_scene]
puts [format "vt recover: SLVT %s -> %s of %d cells, setup %s %.1f -> %.1f ps, hold %s %.1f -> %.1f ps" \
  [vt_share $vt_slvt_before $vt_cells] [vt_share $vt_slvt $vt_cells] $vt_cells \
  $vt_setup_scene $vt_setup_before $vt_setup $vt_hold_scene $vt_hold_before $vt_hold]
puts "vt recover: $vt_batch batches in [expr {[clock seconds] - $vt_start}] s"
if {$vt_slvt > $vt_limit} {
  utl::error FLW 961 "vt recover: SLVT [vt_share $vt_slvt $vt_cells] is above the target of\
    [format %.1f $vt_target]% with every candidate tried"
}
