include = "signoff/fcg_engine.common.toml"
design = "build/eco/fcg_engine.json"

[files]
synth = "build/eco/fcg_engine/results/asap7/fcg_engine/base/1_2_yosys.v"
odb = "build/fcg_engine/results/asap7/fcg_engine/spare/6_final.odb"
gds = "build/fcg_engine/results/asap7/fcg_engine/spare/6_final.gds"

[frozen]
start = "build/fcg_engine/results/asap7/fcg_engine/leak/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
layers = ["M4", "M5", "M6", "V3", "V4", "V5"]
reason = "release 1.4 adds spare groups to release 1.3's routed engine in free sites and changes nothing else. The spares and their tie cells (every name begins with spare_) are new cells on no path of the design, so logic and clock_tree except them (the first sign-off run: clock_tree allowed 66 changes, the 44 spare flops and 22 spare clock gates, whose clock pins a tie net holds, on no clock net; logic allowed 44, the spare flops); their tie nets run on M2 and M3 with V1 and V2, so every layer from M4 and V3 up stays as it is"

# Spare goals, derived in the spare cell note: the 682 spares and 88 tie
# cells of the plan added (fill aside), nothing removed, moved or resized.
# nets_rerouted counts the 88 new tie nets, which have no start wiring to
# keep ("nets_rerouted: 88" in the first sign-off run, whose frozen check
# found 0 changes on M4 and up); the stage's own figure, "0 start nets with
# new wiring", says that no net of the start is routed again.
[[goal]]
figure = "cells_added"
max = 770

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
max = 88

[[extra_bench]]
top = "fcg_engine_eco_tb"
files = ["tb/eco/fcg_engine_eco_tb.sv"]
plusargs = ["+test=stall_before +seed=1", "+test=drain +seed=1", "+test=wake +seed=1", "+test=wake +seed=2", "+test=reset +seed=1", "+test=reset +seed=2", "+test=start +seed=1", "+test=release +seed=1", "+test=epoch +seed=1", "+test=epoch +seed=2", "+test=config +seed=1"]
