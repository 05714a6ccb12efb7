# SYNTHESIS WITH CLOCK GATES
# The stock ORFS script runs unchanged, except that clock_gates.tcl is
# sourced where flip-flop mapping begins, after the fine-grained flops exist.
# The marker is checked, so a changed ORFS script stops here and is not
# silently run without gates.
set marker "# Technology mapping of flip-flops"
set handle [open $::env(SCRIPTS_DIR)/synth.tcl]
set script [read $handle]
close $handle
set at [string first $marker $script]
if {$at < 0} {
  error "synth.tcl: no '$marker' in the ORFS synthesis script"
}
set gates "source [file join [file dirname [file normalize [info script]]] clock_gates.tcl]\n"
uplevel #0 [string range $script 0 [expr {$at - 1}]]$gates[string range $script $at end]
