source [file join $::env(PROJECT_ROOT) flow common leaf_split.tcl]
split_wide_leaves $::env(CLOCK_LEAF_REACH) $::env(CLOCK_LEAF_SPAN) $::env(CLOCK_LEAF_CELL) \
  $::env(CLOCK_NODE_CELL) $::env(CLOCK_LEAF_LOADS)
source [file join $::env(PROJECT_ROOT) flow ebino_fcg clock_trunk.tcl]
source [file join $::env(PROJECT_ROOT) flow common post_cts.tcl]
