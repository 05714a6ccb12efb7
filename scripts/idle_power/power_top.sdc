# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group core_clk -group pclk

# MODE
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {gain_data[*] gain_pid[*] gain_valid[*]}]
set_load 20 [get_ports {prdata[*] pready pslverr}]
set_load 10 [get_ports {scan_out[*]}]
