# Engine functional constraints with 300 ps more setup uncertainty, which no
# layout at 909 ps meets, for the negative test of flat timing.
source [file join [file dirname [info script]] ../../flow/fcg_engine/func.sdc]
set_clock_uncertainty -setup 325 [get_clocks core_clk]
