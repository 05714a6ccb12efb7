kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_128x64 = 1.6
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_throughput_permille"
min = 1000

[[goal]]
figure = "bench_max_missed_slots"
max = 0

# Engine outline fixed at RTL freeze: a 148.5 um square die, from the frozen
# synthesis at 54% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 22050
max = 22055
