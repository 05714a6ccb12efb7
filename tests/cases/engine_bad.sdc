# Engine constraints with two faults for the negative test of the CI check:
# a query that matches nothing and outputs without a delay.
create_clock -name core_clk -period 909 [get_ports core_clk]
set_input_delay 270 -clock core_clk [all_inputs -no_clocks]
set_false_path -to [get_ports out_gains]
