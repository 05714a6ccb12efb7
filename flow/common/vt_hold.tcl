# HOLD BY THRESHOLD VOLTAGE
# Cells on the paths that miss hold after routing move one step up in
# threshold (SLVT to LVT, LVT to RVT), which slows them at every corner
# without new routing. Only cells with setup slack to spare at the slow scene
# are taken, and a round that costs setup below zero is taken back. Whatever
# hold it leaves goes to the buffer repair that follows. Needs vt_recover.tcl
# (vt_slack, vt_worst) and vt_speed.tcl (vt_path_cells, vt_step, vt_share).
set vt_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 4.0}]
set vt_hold_guard 30.0

set vt_hold_swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set hold [expr {min([vt_worst -min $vt_hold_scene], [vt_worst -min $vt_setup_scene])}]
  if {$hold >= $vt_hold_margin} break
  set setup [vt_worst -max $vt_setup_scene]
  set candidates {}
  foreach scene [list $vt_hold_scene $vt_setup_scene] {
    foreach inst [vt_path_cells min $scene $vt_hold_margin -1] {
      if {[vt_slack $inst] >= $vt_hold_guard && $inst ni $candidates} {
        lappend candidates $inst
      }
    }
  }
  if {![llength $candidates]} {
    puts [format "vt hold: round %d, no cell left to slow down, hold %.1f ps" $round $hold]
    break
  }
  set masters {}
  foreach inst $candidates {
    lappend masters $inst [[$inst getMaster] getName]
    vt_step $inst -1
  }
  set new_hold [expr {min([vt_worst -min $vt_hold_scene], [vt_worst -min $vt_setup_scene])}]
  set new_setup [vt_worst -max $vt_setup_scene]
  if {$new_setup < min($setup, 0.0) || $new_hold <= $hold} {
    foreach {inst name} $masters {
      $inst swapMaster [[ord::get_db] findMaster $name]
    }
    puts [format "vt hold: round %d taken back, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
      $round $hold $new_hold $setup $new_setup]
    break
  }
  incr vt_hold_swapped [llength $candidates]
  puts [format "vt hold: round %d, %d cells slower, hold %.1f to %.1f ps, setup %.1f ps" \
    $round [llength $candidates] $hold $new_hold $new_setup]
}
puts [format "vt hold: %d cells swapped, SLVT %.1f%% of the standard cells" $vt_hold_swapped [lindex [vt_share] 0]]
