# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here and the
# repair that ORFS skips (SKIP_CTS_REPAIR_TIMING) runs against it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
