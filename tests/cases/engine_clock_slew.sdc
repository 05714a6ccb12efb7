# Engine functional constraints with a 50 ps limit on clock-path transitions,
# which the engine's tree does not meet, for the negative test of the clock
# figures.
source [file join [file dirname [info script]] ../../flow/fcg_engine/func.sdc]
set_max_transition -clock_path 50 [get_clocks core_clk]
