include = "signoff/ebino_fcg.common.toml"
design = "build/eco/ebino_fcg.json"

[files]
synth = "build/eco/ebino_fcg/results/asap7/ebino_fcg/base/1_2_yosys.v"
odb = "build/ebino_fcg/results/asap7/ebino_fcg/spare/6_final.odb"
gds = "build/ebino_fcg/results/asap7/ebino_fcg/spare/6_final.gds"

[[macro]]
name = "fcg_engine"
lef = "build/fcg_engine/views_spare/fcg_engine.lef"
gds = "build/fcg_engine/results/asap7/fcg_engine/spare/6_final.gds"
lib = { slow = "build/fcg_engine/views_spare/fcg_engine_slow.lib", fast = "build/fcg_engine/views_spare/fcg_engine_fast.lib", typical = "build/fcg_engine/views_spare/fcg_engine_typ.lib" }

[frozen]
start = "build/ebino_fcg/results/asap7/ebino_fcg/leak/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.4 adds spare groups to release 1.3's routed top in free sites, on the engines of the same release, and changes nothing else. The spares and their tie cells (every name begins with spare_) are new cells on no path of the design, so logic and clock_tree except them (the spare flops and clock gates, whose clock pins a tie net holds, on no clock net, count as changes of both, as in the engine's run); their tie nets run on M2 and M3 with V1 and V2, so every layer from M4 and V3 up stays as it is"

# Spare goals, derived in the spare cell note: the 2,745 spares and 356 tie
# cells of the plan added (fill aside), nothing removed, moved or resized.
# nets_rerouted counts the 356 new tie nets, which have no start wiring to
# keep, as the engine's run showed; the stage's own figure, "0 start nets
# with new wiring", says that no net of the start is routed again.
[[goal]]
figure = "cells_added"
max = 3101

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 356

[[extra_bench]]
top = "ebino_fcg_eco_tb"
files = ["tb/eco/ebino_fcg_eco_tb.sv"]
plusargs = ["+test=stall_before +seed=1", "+test=stall_before +seed=2", "+test=one_lane +seed=3", "+test=all_lanes +seed=4", "+test=wake +seed=5", "+test=wake +seed=6", "+test=core_reset +seed=7", "+test=apb_reset +seed=8", "+test=start +seed=9", "+test=release +seed=10", "+test=epoch +seed=11", "+test=config +seed=12"]
