# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here and the
# repair that ORFS skips (SKIP_CTS_REPAIR_TIMING) runs against it. The SDC is
# read once, after the trim, because OpenSTA can't replace an input delay that
# has a reference pin.
proc report_tree_timing {label} {
  foreach scene $::env(CORNERS) {
    puts [format "tree timing, %s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, hold TNS %.1f ps" \
      $label $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# TREE
source [file join [file dirname [info script]] tree_trim.tcl]
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
foreach scene $::env(CORNERS) {
  report_clock_latency -scenes $scene
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
}
report_tree_timing "stitched order"

# SCAN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
report_tree_timing "leaf order"

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tree_timing "repaired"
source [file join [file dirname [info script]] scan_check.tcl]
