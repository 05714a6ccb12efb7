source [file join $::env(PROJECT_ROOT) flow ebino_fcg clock_trunk.tcl]
source [file join $::env(PROJECT_ROOT) flow common post_cts.tcl]
