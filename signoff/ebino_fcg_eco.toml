include = "signoff/ebino_fcg.common.toml"
design = "build/eco/ebino_fcg.json"

[files]
synth = "build/eco/ebino_fcg/results/asap7/ebino_fcg/base/1_2_yosys.v"
odb = "build/ebino_fcg/results/asap7/ebino_fcg/idle/6_final.odb"
gds = "build/ebino_fcg/results/asap7/ebino_fcg/idle/6_final.gds"

[[macro]]
name = "fcg_engine"
lef = "build/fcg_engine/views_idle/fcg_engine.lef"
gds = "build/fcg_engine/results/asap7/fcg_engine/idle/6_final.gds"
lib = { slow = "build/fcg_engine/views_idle/fcg_engine_slow.lib", fast = "build/fcg_engine/views_idle/fcg_engine_fast.lib", typical = "build/fcg_engine/views_idle/fcg_engine_typ.lib" }

[frozen]
start = "build/ebino_fcg/results/asap7/ebino_fcg/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes the enables of the band-register clock gates of the routed top of release 1.1, on the engines of the same ECO"

# ECO goals, derived in the ECO note: one AND2 for each engine's band-register
# gate, fill cells aside (the frozen check does not count them), no start
# cell moved, and only the 24 nets whose pins the edit changes routed again,
# with the one held net that the stage's check found in a spacing fault with
# them.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25

[[extra_bench]]
top = "ebino_fcg_eco_tb"
files = ["tb/eco/ebino_fcg_eco_tb.sv"]
plusargs = ["+test=stall_before +seed=1", "+test=stall_before +seed=2", "+test=one_lane +seed=3", "+test=all_lanes +seed=4", "+test=wake +seed=5", "+test=wake +seed=6", "+test=core_reset +seed=7", "+test=apb_reset +seed=8", "+test=start +seed=9", "+test=release +seed=10", "+test=epoch +seed=11", "+test=config +seed=12"]
