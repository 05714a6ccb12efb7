# Times in ps, capacitance in fF.
set core_period 909
set apb_period 10000

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB CLOCK
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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
  # The scan controls reach the APB registers too. The crossing bound below
  # would time them against one core period from the core's mean arrival, so
  # they get the shift period here.
  set_max_delay [expr {5 * $core_period}] -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
} else {
  # Functional mode: scan shift and test mode are off.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  # The scan inputs reach only SI pins of scan flops whose SE comes from
  # scan_en, through buffers and inverters only (scripts/check_scan_inputs.py
  # on the final netlists), so with scan_en at 0 they reach no register. The
  # cells' SI checks have no SE condition, so the timer would time them anyway.
  set_false_path -from [get_ports {scan_in[*]}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {gain_data[*] gain_pid[*] gain_valid[*]}]
set_load 20 [get_ports {prdata[*] pready pslverr}]
set_load 10 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# LANES, NORTH EDGE
set lane_outputs [get_ports {gain_data[*] gain_pid[*] gain_valid[*]}]
set_output_delay {*}$core_outside -max 360 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs
set_input_delay {*}$core_outside -max 360 [get_ports {gain_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {gain_ready[*]}]

# SEQUENCER, WEST EDGE
set_input_delay {*}$core_outside -max 500 [get_ports {seq_start seq_freeze seq_epoch}]
set_input_delay {*}$core_outside -min 0 [get_ports {seq_start seq_freeze seq_epoch}]

# APB, WEST EDGE
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN, SOUTH EDGE
# Chain 34 belongs to the APB clock, every other chain and both controls to
# the core clock. Each side gets 30% of its period.
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set bit 0} {$bit < 34} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max [expr {0.3 * $apb_period}] [get_ports {scan_in[34]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$apb_outside -max [expr {0.3 * $apb_period}] [get_ports {scan_out[34]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[34]}]

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers.
# Their input delay gives the path a start. Each path to its synchronizer is
# bounded to one core period, and a hold check has no meaning there.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# The core reset is asynchronous: bounded to one core period, clock latency ignored.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset is asynchronous: its synchronizer has no hold relation to meet.
set_false_path -hold -from [get_ports core_rst_n]
# The APB reset is asynchronous: bounded to one core period, clock latency ignored.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# The APB reset is asynchronous: its synchronizer has no hold relation to meet.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# Every crossing between the clocks is a toggle into a two-flop synchronizer,
# or a register held stable while that toggle travels. Each direction is
# bounded to one core period without clock latency, and has no hold relation.
# APB to core: request toggle, held address, data and write flag.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# APB to core: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Core to APB: acknowledge toggle, held response and the core reset status.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Core to APB: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
