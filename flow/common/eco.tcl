# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction, read for each scene, so that the fast scene gets its own
# delays from it rather than the slow scene's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco.spef
write_spef $spef
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $spef
}

proc report_eco_timing {label} {
  foreach scene $::env(CORNERS) {
    puts [format "eco timing, %s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, hold TNS %.1f ps" \
      $label $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}
report_eco_timing "routed"

# THRESHOLD VOLTAGE
# LVT and SLVT twins share their layout but for the implant, so the swap
# needs no routing, only a new GDS.
source [file join [file dirname [info script]] vt_recover.tcl]
report_eco_timing "after the swap"

# RESULT
file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(ECO_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_DIR)/6_final.sdc
