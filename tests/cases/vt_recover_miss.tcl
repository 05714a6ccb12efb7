# Runs the SLVT recovery on the engine after the tree with a share target that
# no swap can reach (VT_SHARE_TARGET=1), for the negative test of vt_recover.
# The hook must stop with FLW-0961. Nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement
source [file join [file dirname [info script]] .. .. flow common vt_recover.tcl]
