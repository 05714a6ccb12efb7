# CLOCK WIRE ESTIMATE
# The platform estimates every clock wire at 51 ohm/um, close to M1. The tree
# is routed on M4 to M6, so the builder and the repair after it take M5.
set_wire_rc -clock -layer M5
