# HAND-OFF NETLISTS AND PARASITICS
# The kit has one RCX model (typical wires), so one SPEF serves every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database [expr {[env_var_exists_and_non_empty HANDOFF_DATABASE] ? $::env(HANDOFF_DATABASE) : "$::env(RESULTS_DIR)/6_final.odb"}]
set target [file join [pwd] $::env(HANDOFF_DIR)]
set design $::env(DESIGN_NAME)
file mkdir $target
read_db $database

# NETLISTS
# The plain netlist leaves out taps, fillers and decaps, as the flow's own
# does. The one with supply pins keeps every instance, for LVS.
write_verilog -remove_cells [find_physical_only_masters] $target/$design.v
write_verilog -include_pwr_gnd $target/${design}_power.v

# PARASITICS
# Extraction leaves a .totCap file in the working directory, which is the
# flow's own folder, so the session moves to the target first.
# An unrouted database extracts to nothing and write_spef then only warns,
# so an old SPEF is removed first and the new one must exist.
cd $target
set spef $target/$design.spef
file delete $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $design.totCap
if {![file exists $spef]} {
  utl::error FLW 975 "handoff: no SPEF written, $database has no routed wires"
}
puts "handoff: $target/$design.v, ${design}_power.v and $design.spef from $database"
