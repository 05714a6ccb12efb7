include = "signoff/fcg_engine.common.toml"
design = "build/eco/fcg_engine.json"

[files]
synth = "build/eco/fcg_engine/results/asap7/fcg_engine/base/1_2_yosys.v"
odb = "build/fcg_engine/results/asap7/fcg_engine/idle/6_final.odb"
gds = "build/fcg_engine/results/asap7/fcg_engine/idle/6_final.gds"

[frozen]
start = "build/fcg_engine/results/asap7/fcg_engine/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes the root clock gate's enable of the routed engine of release 1.1 and nothing else"

[[extra_bench]]
top = "fcg_engine_eco_tb"
files = ["tb/eco/fcg_engine_eco_tb.sv"]
plusargs = ["+test=stall_before +seed=1", "+test=drain +seed=1", "+test=wake +seed=1", "+test=wake +seed=2", "+test=reset +seed=1", "+test=reset +seed=2", "+test=start +seed=1", "+test=release +seed=1", "+test=epoch +seed=1", "+test=epoch +seed=2", "+test=config +seed=1"]
