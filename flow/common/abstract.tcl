# BLOCK VIEWS
# One corner per session (CORNERS holds one name): with several loaded, every
# view gets the slow clock-to-output and hides hold at the top. The driving
# cells are taken off first, because write_timing_model would count the clock
# port's driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set source [open $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).sdc]
set constraints $::env(OBJECTS_DIR)/views.sdc
set target [open $constraints w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $constraints

# A routed source brings its extracted parasitics, which final_report wrote.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[string match 6_* $::env(VIEW_SOURCE)]} {
  if {![file exists $spef]} {
    utl::error FLW 941 "views: $spef is missing"
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq $::env(VIEW_LEF_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
