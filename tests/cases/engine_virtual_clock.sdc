# Engine constraints whose clock is virtual and reaches no register, for the
# negative test of the clock figures.
create_clock -name core_clk -period 909
set_input_delay 270 -clock core_clk [all_inputs]
set_output_delay 270 -clock core_clk [all_outputs]
