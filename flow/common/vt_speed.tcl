# SETUP BY THRESHOLD VOLTAGE
# Cells on the paths that still miss setup after routing move one step down
# in threshold (RVT to LVT, LVT to SLVT). The twins share their layout, so
# nothing is routed again. Clock-tree cells, clock gates and flops stay as
# they are, and the SLVT share stays within VT_SHARE_TARGET. A round that
# leaves hold at the fast scene negative, or worse than it was, is taken
# back. Setup counts as met at ECO_SETUP_MARGIN ps (0 if unset).
# Needs vt_recover.tcl for vt_flip and vt_worst.
set vt_speed_rounds [expr {[info exists ::env(VT_SPEED_ROUNDS)] ? $::env(VT_SPEED_ROUNDS) : 40}]
set vt_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]

# Twin one threshold step faster (1) or slower (-1), or "" at the end.
proc vt_twin {name step} {
  set order {_R _L _SL}
  foreach flavor $order {
    if {[string match *$flavor $name]} {
      set next [lindex $order [expr {[lsearch $order $flavor] + $step}]]
      if {$next eq "" || [lsearch $order $flavor] + $step < 0} {
        return ""
      }
      set twin [regsub "${flavor}\$" $name $next]
      return [expr {[[ord::get_db] findMaster $twin] eq "NULL" ? "" : $twin}]
    }
  }
  return ""
}

proc vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list [expr {100.0 * $slvt / max($cells, 1)}] $cells]
}

# Instances that drive the worst paths of a check (max or min) below a slack,
# with a twin one step in the given direction. Flops, clock gates and tree
# cells are left out.
proc vt_path_cells {check scene slack step} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $slack -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::pin_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $found [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]] || [string match clk* [$inst getName]]
          || [$inst isFixed] || [vt_twin [$master getName] $step] eq ""} continue
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

proc vt_step {inst step} {
  $inst swapMaster [[ord::get_db] findMaster [vt_twin [[$inst getMaster] getName] $step]]
}

set vt_speed_swapped 0
for {set round 1} {$round <= $vt_speed_rounds} {incr round} {
  set setup [vt_worst -max $vt_setup_scene]
  if {$setup >= $vt_setup_margin} break
  set hold [vt_worst -min $vt_hold_scene]
  set candidates [vt_path_cells max $vt_setup_scene $vt_setup_margin 1]
  lassign [vt_share] share cells
  set room [expr {int(($vt_target - $share) / 100.0 * $cells)}]
  set candidates [lrange $candidates 0 [expr {$room - 1}]]
  if {![llength $candidates]} {
    puts [format "vt speed: round %d, no cell left to swap (SLVT %.1f%%)" $round $share]
    break
  }
  set masters {}
  foreach inst $candidates {
    lappend masters $inst [[$inst getMaster] getName]
    vt_step $inst 1
  }
  set new_setup [vt_worst -max $vt_setup_scene]
  set new_hold [vt_worst -min $vt_hold_scene]
  if {$new_hold < min($hold, 0.0)} {
    foreach {inst name} $masters {
      $inst swapMaster [[ord::get_db] findMaster $name]
    }
    puts [format "vt speed: round %d taken back, hold %.1f ps against %.1f ps" $round $new_hold $hold]
    break
  }
  incr vt_speed_swapped [llength $candidates]
  puts [format "vt speed: round %d, %d cells faster, setup %.1f to %.1f ps, hold at %s %.1f ps" \
    $round [llength $candidates] $setup $new_setup $vt_hold_scene $new_hold]
}
puts [format "vt speed: %d cells swapped, SLVT %.1f%% of the standard cells" $vt_speed_swapped [lindex [vt_share] 0]]
