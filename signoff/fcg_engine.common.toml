include = "signoff/fcg_engine.limits.toml"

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
sdc = ["flow/fcg_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fcg_engine/shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the engine's resets are synchronous and its clock gate's test enable is scan_en, so test mode changes nothing inside; the port keeps the interface that the top drives to every engine"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched by location after placement and ordered by clock leaf after the tree"
