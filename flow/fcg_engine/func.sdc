# Times in ps, capacitance in fF.
set period 909
set port_budget [expr {0.3 * $period}]

# CORE CLOCK
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# The flow leaves the scan controls free (SCAN_PORTS_FREE), so that the shift
# paths get hold repair too.
if {[info exists ::env(SCAN_PORTS_FREE)]} {
  # The scan controls change only between shift and capture, and scan_in
  # matters only while shifting, both at tester speed: the flow times them
  # against the 5 ns shift period, not the core period.
  set_multicycle_path 5 -setup -from [get_ports {scan_en scan_mode scan_in[*]}]
  # Hold stays at the launching edge, as for a single-cycle path.
  set_multicycle_path 4 -hold -from [get_ports {scan_en scan_mode scan_in[*]}]
} else {
  # Functional mode: scan shift and test mode are off.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory macros have a typical view only, so they get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_128x64}]
# The memory macros have a typical view only, so they get twice the margin.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_128x64}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every engine port is registered inside, and each side gets 30% of the
# period from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The scan inputs' hold paths come out a few ps short after routing, so the
# flow repairs them against a 25 ps earlier arrival.
if {[info exists ::env(SCAN_PORTS_FREE)]} {
  set_input_delay {*}$outside -min -25 [get_ports {scan_in[*]}]
}
