# DESIGN
foreach library $::env(POWER_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
}

# ACTIVITY AND POWER
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated
report_power -digits 5 > $::env(POWER_REPORT)
