include = "signoff/fcg_engine.common.toml"
design = "build/eco/fcg_engine.json"

[files]
synth = "build/eco/fcg_engine/results/asap7/fcg_engine/base/1_2_yosys.v"
odb = "build/fcg_engine/results/asap7/fcg_engine/leak/6_final.odb"
gds = "build/fcg_engine/results/asap7/fcg_engine/leak/6_final.gds"

[frozen]
start = "build/fcg_engine/results/asap7/fcg_engine/idle/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
reason = "release 1.3 swaps cells of release 1.2's routed engine to a twin of higher threshold and changes nothing else. The twins share their LEF view, so no cell moves and every routing and via layer stays as it is"

# Recovery goals, derived in the recovery note: threshold swaps only, so no
# cell added, removed or moved and no net routed again, and at most the
# 15,654 swaps that the recovery stage reports (leak_swaps.txt).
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
max = 15654

[[extra_bench]]
top = "fcg_engine_eco_tb"
files = ["tb/eco/fcg_engine_eco_tb.sv"]
plusargs = ["+test=stall_before +seed=1", "+test=drain +seed=1", "+test=wake +seed=1", "+test=wake +seed=2", "+test=reset +seed=1", "+test=reset +seed=2", "+test=start +seed=1", "+test=release +seed=1", "+test=epoch +seed=1", "+test=epoch +seed=2", "+test=config +seed=1"]
