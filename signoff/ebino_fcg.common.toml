include = ["signoff/ebino_fcg.limits.toml", "signoff/ebino_fcg.bumps.toml"]
patience = 4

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

[[timing.port]]
name = ["scan_in[34]", "scan_out[34]"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.27]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.27]
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.5]
load_ff = 10

[[timing.port]]
name = ["gain_data*", "gain_pid*", "gain_valid*"]
modes = ["shift"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "gain_ready*"
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["gain_data*", "gain_pid*", "gain_valid*"]
load_ff = 10

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
load_ff = 20

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle", "u_core_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the APB access, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["core_reset"]
reason = "the core's reset state, shown to the APB side through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_word", "u_apb_slave.request_wdata", "u_apb_slave.request_region"]
to = ["u_core_regs.command_write", "u_core_regs.command_word", "u_core_regs.command_wdata", "u_core_regs.command_region"]
reason = "the APB request is held stable from its toggle until the acknowledge returns, and the core takes it when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_error", "u_core_regs.response_rdata"]
to = ["u_apb_slave.prdata", "u_apb_slave.pslverr"]
reason = "the core's answer is held stable from the acknowledge toggle on, and the APB side takes it when the synchronized acknowledge arrives"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine_*.scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en at 0 and cuts the scan inputs by a false path; each scan input reaches only SI pins of flops whose SE follows scan_en (scripts/check_scan_inputs.py on the final netlists)"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "accesses are whole words, so the byte address bits below the word are ignored, and the protection attributes are ignored (see the interface's APB access)"

[[mutants.keep]]
module = "fcg_engine"
reason = "hardened partition, whose mutants are drawn and caught by its own bench under signoff/fcg_engine.toml"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched by location after placement and ordered by clock leaf after the tree"
