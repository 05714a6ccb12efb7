# SYNTHESIS WITH CLOCK GATES
# The stock ORFS script runs unchanged, except for two insertions: memories
# are mapped to flip-flops as soon as the design is read, and clock_gates.tcl
# is sourced where flip-flop mapping begins, after the fine-grained flops exist.
# Both anchors are checked, so a changed ORFS script stops here and is not
# silently run without them.
set handle [open $::env(SCRIPTS_DIR)/synth.tcl]
set script [read $handle]
close $handle

# CLOCK GATES
set marker "# Technology mapping of flip-flops"
set at [string first $marker $script]
if {$at < 0} {
  error "synth.tcl: no '$marker' in the ORFS synthesis script"
}
set gates "source [file join [file dirname [file normalize [info script]]] clock_gates.tcl]\n"
set script [string range $script 0 [expr {$at - 1}]]$gates[string range $script $at end]

# EARLY MEMORY MAPPING
# Unpacked arrays arrive as memories. Left to the coarse passes, their output
# registers are folded into read ports and their words are widened, so the
# flops lose the names of the RTL registers and the rtl sign-off check cannot
# pair them. Mapped here, every word keeps its array's name (loaded[2]). The
# pass is called as yosys proc, because proc alone is the Tcl command.
set marker "hierarchy -check -top \$::env(DESIGN_NAME)\n"
set at [string first $marker $script]
if {$at < 0} {
  error "synth.tcl: no '[string trim $marker]' in the ORFS synthesis script"
}
set at [expr {$at + [string length $marker]}]
set memories "yosys proc\nmemory_collect\nmemory_map\n"
set script [string range $script 0 [expr {$at - 1}]]$memories[string range $script $at end]

uplevel #0 $script
