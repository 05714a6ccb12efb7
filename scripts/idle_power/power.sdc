# Times in ps, capacitance in fF.

# CORE CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]

# MODE
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
