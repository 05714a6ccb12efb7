# SETUP REPAIR AT PLACEMENT
# ORFS repairs timing only after the tree. Placement is judged on its slack,
# and the top's band wires need more than buffering for slew, so setup is
# repaired here, ahead of legalization. The margin covers what legalization
# takes back (about 60 ps on the top's band paths). Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
