# CLOCK GATES FROM REGISTER ENABLES
# Registers that share a clock and an enable get one ICG. Its SE is tied low
# here and joins scan_en in the scan swap, so that gated registers shift.
# Flops whose synchronous reset overrides the enable keep their enable,
# because a gated clock would block that reset.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
