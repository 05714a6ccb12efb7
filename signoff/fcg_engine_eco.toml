include = "signoff/fcg_engine.common.toml"
design = "build/eco/fcg_engine.json"

[files]
synth = "build/eco/fcg_engine/results/asap7/fcg_engine/base/1_2_yosys.v"
odb = "build/fcg_engine/results/asap7/fcg_engine/idle/6_final.odb"
gds = "build/fcg_engine/results/asap7/fcg_engine/idle/6_final.gds"

[frozen]
start = "build/fcg_engine/results/asap7/fcg_engine/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["eco_idle_ready_copy"]
reason = "release 1.2 changes the root clock gate's enable of the routed engine of release 1.1 and nothing else. The copy of ready_flag that feeds the new gates is a new sink of the ungated clock net clknet_1_0__leaf_core_clk_regs, beside ready_flag on the same net, so the clock tree gains that one sink"

# ECO goals, derived in the ECO note: six enable gates and the ready copy,
# fill cells aside (the frozen check does not count them), no start cell
# moved, and only the 22 nets whose pins the edit changes routed again, with
# the one held net that the stage's check found in a spacing fault with them.
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

[[extra_bench]]
top = "fcg_engine_eco_tb"
files = ["tb/eco/fcg_engine_eco_tb.sv"]
plusargs = ["+test=stall_before +seed=1", "+test=drain +seed=1", "+test=wake +seed=1", "+test=wake +seed=2", "+test=reset +seed=1", "+test=reset +seed=2", "+test=start +seed=1", "+test=release +seed=1", "+test=epoch +seed=1", "+test=epoch +seed=2", "+test=config +seed=1"]
