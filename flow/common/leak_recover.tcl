# ROUTED DATABASE
# Release 1.2's final database of the level, timed on the extraction that its
# sign-off made. Threshold twins share their LEF view, so the wiring and its
# parasitics stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(LEAK_START)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(LEAK_SPEF)
}

# Every driver with a load must take its parasitics from the extraction, or
# the stage would time those nets as bare pins.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set leak_annotation [sta::redirect_string_end]
set leak_bare {}
set leak_section ""
foreach line [split $leak_annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count leak_section]} {
    if {$leak_section ne "unannotated" && $count > 0} {
      utl::error FLW 972 "leak: $count drivers partially annotated by $::env(LEAK_SPEF)"
    }
    continue
  }
  set pin [sta::find_pin [string trim $line]]
  if {$leak_section ne "unannotated" || $pin eq "NULL" || [$pin net] eq "NULL"} continue
  set members [[$pin net] connected_pin_iterator]
  while {[$members has_next]} {
    if {[[$members next] is_load]} {
      lappend leak_bare [string trim $line]
      break
    }
  }
  $members finish
}
if {[llength $leak_bare]} {
  utl::error FLW 973 "leak: [llength $leak_bare] loaded drivers not annotated by $::env(LEAK_SPEF),\
    for example [lrange $leak_bare 0 4]"
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set leak_setup_guard $::env(LEAK_SETUP_GUARD)
set leak_hold_guard $::env(LEAK_HOLD_GUARD)
set leak_setup_scene slow
set leak_hold_scenes {fast slow}
set leak_power_scene [sta::find_scene slow]
set block [ord::get_db_block]

# TIMING
proc leak_pin_slack {inst_name pin_name property} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL"} {
    return 1e30
  }
  set slack [sta::pin_property $pin $property]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# Worst slack in ps at the signal pins of a cell and at the drivers of its
# inputs, since a new input capacitance also slows the drivers' other loads.
proc leak_slack {inst property} {
  set worst 1e30
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set worst [expr {min($worst, [leak_pin_slack $name [[$iterm getMTerm] getName] $property])}]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set worst [expr {min($worst, [leak_pin_slack [[$driver getInst] getName] \
          [[$driver getMTerm] getName] $property])}]
      }
    }
  }
  return $worst
}

# Required times are brought up to date first: after a swap the incremental
# worst slack can return a stale required time of zero.
proc leak_figures {} {
  sta::find_requireds
  set figures [dict create setup [sta::worst_slack -max -scene $::leak_setup_scene]]
  foreach scene $::leak_hold_scenes {
    dict set figures hold_$scene [sta::worst_slack -min -scene $scene]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

proc leak_format {figures} {
  set text [format "setup %s %.2f ps" $::leak_setup_scene [dict get $figures setup]]
  foreach scene $::leak_hold_scenes {
    append text [format ", hold %s %.2f ps" $scene [dict get $figures hold_$scene]]
  }
  return "$text, [dict get $figures slew] slew and [dict get $figures capacitance] capacitance violations"
}

# A level's worst slacks may not fall below the start's, nor may limit
# violations be added. A thousandth of a ps covers rounding.
proc leak_held {figures} {
  foreach key [dict keys $::leak_start_figures] {
    set start [dict get $::leak_start_figures $key]
    set now [dict get $figures $key]
    if {$key in {slew capacitance}} {
      if {$now > $start} { return 0 }
    } elseif {$now < $start - 1e-3} {
      return 0
    }
  }
  return 1
}

# MASTERS
proc leak_flavour {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

proc leak_twin {name flavour} {
  return [regsub {_(SL|L|R)$} $name _$flavour]
}

# The twin needs a LEF view and a Liberty view at every corner.
proc leak_has_twin {name} {
  if {![info exists ::leak_twins($name)]} {
    set ::leak_twins($name) [expr {[[ord::get_db] findMaster $name] ne "NULL" &&
                                  [llength [get_lib_cells -quiet */$name]] >= [llength $::env(CORNERS)]}]
  }
  return $::leak_twins($name)
}

proc leak_set {inst flavour} {
  $inst swapMaster [[ord::get_db] findMaster [leak_twin [[$inst getMaster] getName] $flavour]]
}

proc leak_power {inst} {
  return [lindex [sta::instance_power [sta::find_instance [$inst getName]] $::leak_power_scene] 2]
}

# PORT PATHS
# A level's cells between a port and its first or last register, and
# those registers, time paths that the level above (or the chip's pins) and
# flat timing share. They keep their threshold, so that the engine's views
# keep their arcs and the top its port budgets. At the top the same holds
# for the cells between an engine's pins and the top's registers: the top
# times those paths on the views, whose setup arcs do not follow the slew
# at the pin, and flat timing read 45 ps worse than the top on such a path
# once its buffers were RVT (recovery note). The walk
# does not enter a register by its scan enable, which reaches every flop
# and is constant in functional mode.
proc leak_sequential_macro {inst} {
  return [string match fake* [[$inst getMaster] getName]]
}

proc leak_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc leak_port_cells {} {
  set found [dict create]
  set ::leak_side_loads 0
  set forward {}
  set backward {}
  if {$::env(LEAK_KEEP_PORT_PATHS)} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {[$bterm getIoType] eq "INPUT"} {
        lappend forward $net
      } else {
        lappend backward $net
      }
    }
  }
  if {$::env(LEAK_KEEP_BLOCK_PATHS)} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] || [leak_sequential_macro $inst]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          lappend forward $net
        } elseif {[$iterm isInputSignal]} {
          lappend backward $net
        }
      }
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SE"} continue
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]] || [[$inst getMaster] isBlock]} continue
      dict set found [$inst getName] 1
      if {[leak_sequential $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    # A higher threshold gives a smaller input capacitance (INVx1 at FF:
    # 0.741 fF SLVT, 0.713 LVT, 0.684 RVT), so a swapped side load would
    # speed the path up and take hold from it. Side loads stay as they are.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
      if {![dict exists $found [$inst getName]]} {
        dict set found [$inst getName] 1
        incr ::leak_side_loads
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $found [$inst getName]] || [[$inst getMaster] isBlock]} continue
    dict set found [$inst getName] 1
    if {[leak_sequential $inst]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
  puts "leak: kept for port paths [dict size $found] cells, $::leak_side_loads of them side loads"
  return $found
}

proc leak_total {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[leak_flavour [[$inst getMaster] getName]] ne ""} {
      set total [expr {$total + [leak_power $inst]}]
    }
  }
  return $total
}

# START
set leak_begin [clock seconds]
set leak_start_total [leak_total]
set leak_start_figures [leak_figures]
puts "leak: start, [leak_format $leak_start_figures]"
set leak_port_cells [leak_port_cells]

# CANDIDATES
# Every standard cell with a twin of higher threshold, but the clock tree's
# own cells, the registers and the port paths. The tree's cells are those
# that drive a clock net, and every cell but a register that a clock net
# drives, which takes in the tree builder's dummy loads (clkload*): their
# input capacitance is part of the tree's balance. A register's clock pin
# is a load of the tree too, and a higher threshold lowers it (SDFHx1 CLK
# at SS: 0.476 fF SLVT, 0.462 LVT, 0.448 RVT): swapped flops made the top's
# clock arrivals up to 0.2 ps earlier, and the port budgets, which count
# from the register nearest the mean arrival, then took a register whose
# late arrival was 2.5 ps later (recovery note). Registers keep their
# threshold, so that every clock arrival, and with it every port budget's
# reference, stays release 1.2's at both levels and in flat timing. The
# flops are all LVT, and gave a ninth of the engine's idle leakage at SS
# in release 1.2 (0.160 of 1.487 mW, recovery note).
array set leak_count {}
set leak_candidates {}
set leak_start_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set flavour [leak_flavour $name]
  if {$flavour eq "" || [$master isFiller] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  dict set leak_start_masters [$inst getName] $name
  incr leak_count(cells)
  incr leak_count($flavour)
  set tree [string match ICG* $name]
  set sequential [leak_sequential $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && !$sequential)} {
      set tree 1
    }
  }
  if {$tree} {
    incr leak_count(tree_$flavour)
  } elseif {$sequential} {
    incr leak_count(register_$flavour)
  } elseif {[dict exists $leak_port_cells [$inst getName]]} {
    incr leak_count(port_$flavour)
  } elseif {[$inst isDoNotTouch]} {
    incr leak_count(fixed_$flavour)
  } elseif {$flavour ne "R" && [leak_has_twin [leak_twin $name R]]} {
    lappend leak_candidates $inst
  }
}
foreach key [lsort [array names leak_count]] {
  puts "leak: cells $key $leak_count($key)"
}

# Leakage at SS orders the candidates, so that the slack there is spent on
# the cells that save most. Each cell's hold slack before its swap is kept,
# since a swap may not bring a cell's hold below the guard unless it was
# there already.
set leak_queue {}
set leak_hold_before [dict create]
set leak_too_tight 0
foreach inst $leak_candidates {
  if {[leak_slack $inst slack_max] < $leak_setup_guard} {
    incr leak_too_tight
    continue
  }
  dict set leak_hold_before [$inst getName] [leak_slack $inst slack_min]
  lappend leak_queue [list $inst [leak_power $inst]]
}
set leak_queue [lmap entry [lsort -real -decreasing -index 1 $leak_queue] {lindex $entry 0}]
puts "leak: [llength $leak_candidates] candidates, $leak_too_tight within the setup guard of\
  $leak_setup_guard ps, [llength $leak_queue] to try"

# BATCHES
# A batch is swapped at once and timed once. A cell that leaves a path
# through it under the setup guard, or its hold under the hold guard, goes
# back. Where the level's figures still fall, the kept cells are split in
# halves until the culprits are found.
proc leak_fits {inst} {
  if {[leak_slack $inst slack_max] < $::leak_setup_guard} {
    return 0
  }
  set before [dict get $::leak_hold_before [$inst getName]]
  set hold [leak_slack $inst slack_min]
  return [expr {$hold >= $::leak_hold_guard || $hold >= $before}]
}

proc leak_settle {cells flavours} {
  if {![llength $cells] || [leak_held [leak_figures]]} {
    return $cells
  }
  if {[llength $cells] == 1} {
    set inst [lindex $cells 0]
    leak_set $inst [dict get $flavours [$inst getName]]
    return {}
  }
  set half [expr {[llength $cells] / 2}]
  set second [lrange $cells $half end]
  foreach inst $second {
    leak_set $inst [dict get $flavours [$inst getName]]
  }
  set kept [leak_settle [lrange $cells 0 [expr {$half - 1}]] $flavours]
  foreach inst $second {
    leak_set $inst [leak_flavour [dict get $::leak_trial [$inst getName]]]
  }
  return [concat $kept [leak_settle $second $flavours]]
}

proc leak_pass {queue flavour batch_size label} {
  set left {}
  set swapped 0
  set batch_number 0
  while {[llength $queue]} {
    incr batch_number
    set batch [lrange $queue 0 [expr {$batch_size - 1}]]
    set queue [lrange $queue $batch_size end]
    set flavours [dict create]
    set ::leak_trial [dict create]
    foreach inst $batch {
      set name [[$inst getMaster] getName]
      dict set flavours [$inst getName] [leak_flavour $name]
      set twin [leak_twin $name $flavour]
      dict set ::leak_trial [$inst getName] $twin
      leak_set $inst $flavour
    }
    sta::find_requireds
    set kept {}
    set back {}
    foreach inst $batch {
      if {[leak_fits $inst]} {
        lappend kept $inst
      } else {
        lappend back $inst
      }
    }
    foreach inst $back {
      leak_set $inst [dict get $flavours [$inst getName]]
    }
    set settled [leak_settle $kept $flavours]
    set stayed [dict create]
    foreach inst $settled {
      dict set stayed $inst 1
    }
    foreach inst $kept {
      if {![dict exists $stayed $inst]} {
        lappend back $inst
      }
    }
    lappend left {*}$back
    incr swapped [llength $settled]
    puts [format "leak: %s, batch %d, %d to %s, %d back, %s" $label $batch_number [llength $settled] $flavour \
      [llength $back] [leak_format [leak_figures]]]
  }
  return [list $swapped $left]
}

# Cells on one path share its slack, so a batch can send back every cell of
# a path that one swap alone would fit. Those are tried again once in
# batches a quarter the size; smaller batches gain little, since each costs
# a timing update of a few seconds whatever its size. SLVT cells that RVT
# does not fit then try LVT the same way.
set leak_batch_size [expr {max(50, int(ceil([llength $leak_queue] / 20.0)))}]
set queue $leak_queue
foreach round {1 2} {
  lassign [leak_pass $queue R $leak_batch_size "RVT round $round"] swapped queue
  puts "leak: RVT round $round, $swapped swapped, [llength $queue] left"
  set leak_batch_size [expr {max(10, $leak_batch_size / 4)}]
}
set queue [lmap inst $queue {expr {[leak_flavour [[$inst getMaster] getName]] eq "SL" ? $inst : [continue]}}]
set leak_batch_size [expr {max(50, int(ceil([llength $queue] / 10.0)))}]
foreach round {1 2} {
  lassign [leak_pass $queue L $leak_batch_size "LVT round $round"] swapped queue
  puts "leak: LVT round $round, $swapped swapped, [llength $queue] left"
  set leak_batch_size [expr {max(10, $leak_batch_size / 4)}]
}

# HOLD AFTER THE LAST SWAP
# Cells were judged with their whole batch swapped, and the reverts since
# then have sped some paths up again. Every swapped cell is judged once more
# on the final timing.
foreach round {1 2 3} {
  leak_figures
  set late {}
  dict for {name start} $leak_start_masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $start || [leak_fits $inst]} continue
    lappend late $inst
    leak_set $inst [leak_flavour $start]
  }
  puts "leak: final check $round, [llength $late] cells back"
  if {![llength $late]} break
}

# FIGURES
set leak_end_figures [leak_figures]
if {![leak_held $leak_end_figures]} {
  utl::error FLW 971 "leak: the level's timing fell: [leak_format $leak_end_figures]"
}
array set leak_moves {}
set leak_resized 0
dict for {name start} $leak_start_masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $start} {
    incr leak_resized
    incr leak_moves([leak_flavour $start]_to_[leak_flavour $now])
  }
}
puts "leak: $leak_resized cells swapped"
foreach key [lsort [array names leak_moves]] {
  puts "leak: swaps $key $leak_moves($key)"
}
puts "leak: end, [leak_format $leak_end_figures]"
puts [format "leak: standard-cell leakage at SS with the SDC's default activity %.4f -> %.4f mW" \
  [expr {$leak_start_total * 1e3}] [expr {[leak_total] * 1e3}]]
puts "leak: [expr {[clock seconds] - $leak_begin}] s"

# RESULT
# The constraints are release 1.2's, so its SDC goes with the database.
file mkdir $::env(LEAK_DIR)
write_db $::env(LEAK_DIR)/6_1_fill.odb
file copy -force $::env(LEAK_START)/6_1_fill.sdc $::env(LEAK_DIR)/6_1_fill.sdc
file copy -force $::env(LEAK_START)/6_final.sdc $::env(LEAK_DIR)/6_final.sdc
set file [open $::env(LEAK_DIR)/leak_swaps.txt w]
dict for {name start} $leak_start_masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $start} {
    puts $file "$name $start $now"
  }
}
close $file
