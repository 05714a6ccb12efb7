# HAND-OFF CONSTRAINTS
# One session per mode. The port budgets of the SDC count from the register
# nearest the mean clock arrival, so the mode's SDC is read on the final
# netlist with its propagated tree and extracted wires, at every corner, and
# written back with that register named.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set target [file join [pwd] $::env(HANDOFF_DIR)]
set design $::env(DESIGN_NAME)
set spef $target/$design.spef
if {![file exists $spef]} {
  utl::error FLW 976 "handoff: $spef is missing, write the netlists and parasitics first"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# READ THE MODE
# The flow's environment frees the scan controls for hold repair. The
# hand-off mode is the one that sign-off reads, so that switch is dropped.
unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::clock_tree_built 1

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode the mean would count only the ungated registers, unlike
# sign-off's. Case analysis is held back until the SDC has picked its
# reference register, and applied before the SDC is written.
set ::held_cases {}
rename ::set_case_analysis ::set_case_analysis_now
proc ::set_case_analysis {args} {
  lappend ::held_cases $args
}
read_sdc $::env(HANDOFF_SDC)
rename ::set_case_analysis {}
rename ::set_case_analysis_now ::set_case_analysis

# REFERENCE REGISTERS
# The insertion delay and skew of each clock at its registers, as the SDC
# measures them, go to the log with the register that the budgets count from.
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]*),(.*)$} $key -> clock label
  lassign [::clock_arrival::measure $clock] name pins means
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set reference [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
    set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
    puts [format "handoff: %s at %s, %d registers from %.1f to %.1f ps (skew %.1f), mean %.1f, reference %s at %.1f" \
      $clock $corner [llength $times] $low $high [expr {$high - $low}] [sta::time_sta_ui $mean] $label \
      [sta::time_sta_ui [dict get $reference $corner]]]
  }
}

foreach case $::held_cases {
  set_case_analysis {*}$case
}

set constraints $target/${design}_$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $constraints
if {![file exists $constraints]} {
  utl::error FLW 977 "handoff: no SDC written for mode $::env(HANDOFF_MODE)"
}
puts "handoff: $constraints from $::env(HANDOFF_SDC)"
