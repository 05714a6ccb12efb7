# SPARE CELLS: what the stage's two sessions share (flow/common/spare_cells.tcl
# places and routes, flow/common/spare_finish.tcl checks, fills and writes).
# The detailed router keeps its memory until the session ends (34 GB of the
# engine's 47), so the check of spacing faults, which runs in a session of
# its own, follows in the second session.

# The level's database ($spare_database, set by the caller), timed on the
# start's extraction by its sign-off (SS); nets that the stage makes are
# timed from placement. Sourced at the top level, as ORFS's own scripts need.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $spare_database
source $::env(PLATFORM_DIR)/setRC.tcl
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(SPARE_SPEF)
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
est::set_parasitics_src placement

proc spare_timing {label} {
  sta::find_requireds
  foreach scene $::env(CORNERS) {
    puts [format "spare timing, %s, %s: setup %.2f ps, TNS %.2f ps, hold %.2f ps, hold TNS %.2f ps" \
      $label $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  # (sta::max_fanout_violation_count crashes in this OpenROAD; sign-off counts fanout.)
  puts [format "spare timing, %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Length and shape count of every signal net's wiring in a block.
proc spare_wire_digests {block} {
  set digests [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set digests [$net getName] none
    } else {
      dict set digests [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $digests
}

source [file join [file dirname [info script]] eco_route.tcl]
set ::eco_route_prefix spare
set ::eco_route_layers {M2 M3}
