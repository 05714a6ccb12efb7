# HAND-OFF VIEWS
# The kit has one RCX model (typical wires), so one SPEF serves both corners.
# Timing reads it once per corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database [expr {[env_var_exists_and_non_empty HANDOFF_DATABASE] ? $::env(HANDOFF_DATABASE) : "$::env(RESULTS_DIR)/6_final.odb"}]
set target [expr {[env_var_exists_and_non_empty HANDOFF_DIR] ? $::env(HANDOFF_DIR) : $::env(RESULTS_DIR)}]
file mkdir $target
read_db $database

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $target/6_final.v

# PARASITICS
# An unrouted database extracts to nothing and write_spef then only warns,
# so an old SPEF is removed first and the new one must exist.
set spef $target/6_final.spef
file delete $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
if {![file exists $spef]} {
  utl::error FLW 971 "handoff: no SPEF written, $database has no routed wires"
}
puts "handoff: $target/6_final.v and $spef from $database"
