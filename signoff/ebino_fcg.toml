include = "signoff/ebino_fcg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ebino_fcg/results/asap7/ebino_fcg/base/1_2_yosys.v"
odb = "build/ebino_fcg/results/asap7/ebino_fcg/base/6_final.odb"
gds = "build/ebino_fcg/results/asap7/ebino_fcg/base/6_final.gds"

[[macro]]
name = "fcg_engine"
lef = "build/fcg_engine/views/fcg_engine.lef"
gds = "build/fcg_engine/results/asap7/fcg_engine/base/6_final.gds"
lib = { slow = "build/fcg_engine/views/fcg_engine_slow.lib", fast = "build/fcg_engine/views/fcg_engine_fast.lib", typical = "build/fcg_engine/views/fcg_engine_typical.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/ebino_fcg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ebino_fcg/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-flop synchronizer"
