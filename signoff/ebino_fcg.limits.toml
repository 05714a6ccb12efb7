kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.2

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.2]

[[timing.port]]
name = ["gain_data*", "gain_pid*", "gain_valid*"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "gain_ready*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_throughput_permille"
min = 1000

[[goal]]
figure = "bench_max_missed_slots"
max = 0

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Top outline at RTL freeze: the 2:1 rectangle that the frozen engine outline
# gives with two rows of four engines.
[[goal]]
figure = "die_area_um2"
max = 231330
