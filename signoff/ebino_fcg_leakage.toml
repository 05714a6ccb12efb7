include = "signoff/ebino_fcg.common.toml"
design = "build/eco/ebino_fcg.json"

[files]
synth = "build/eco/ebino_fcg/results/asap7/ebino_fcg/base/1_2_yosys.v"
odb = "build/ebino_fcg/results/asap7/ebino_fcg/leak/6_final.odb"
gds = "build/ebino_fcg/results/asap7/ebino_fcg/leak/6_final.gds"

[[macro]]
name = "fcg_engine"
lef = "build/fcg_engine/views_leak/fcg_engine.lef"
gds = "build/fcg_engine/results/asap7/fcg_engine/leak/6_final.gds"
lib = { slow = "build/fcg_engine/views_leak/fcg_engine_slow.lib", fast = "build/fcg_engine/views_leak/fcg_engine_fast.lib", typical = "build/fcg_engine/views_leak/fcg_engine_typ.lib" }

[frozen]
start = "build/ebino_fcg/results/asap7/ebino_fcg/idle/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.3 swaps cells of release 1.2's routed top to a twin of higher threshold, on the engines of the same recovery, and changes nothing else. The twins share their LEF view, so no cell moves and every routing and via layer stays as it is"

# Recovery goals, derived in the recovery note: threshold swaps only, so no
# cell added, removed or moved and no net routed again, and at most the
# 7,010 swaps that the recovery stage reports (leak_swaps.txt).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 7010

[[extra_bench]]
top = "ebino_fcg_eco_tb"
files = ["tb/eco/ebino_fcg_eco_tb.sv"]
plusargs = ["+test=stall_before +seed=1", "+test=stall_before +seed=2", "+test=one_lane +seed=3", "+test=all_lanes +seed=4", "+test=wake +seed=5", "+test=wake +seed=6", "+test=core_reset +seed=7", "+test=apb_reset +seed=8", "+test=start +seed=9", "+test=release +seed=10", "+test=epoch +seed=11", "+test=config +seed=12"]
