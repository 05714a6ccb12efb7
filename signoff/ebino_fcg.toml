include = "signoff/ebino_fcg.common.toml"
design = "design.json"

[files]
synth = "build/ebino_fcg/results/asap7/ebino_fcg/base/1_2_yosys.v"
odb = "build/ebino_fcg/results/asap7/ebino_fcg/eco/6_final.odb"
gds = "build/ebino_fcg/results/asap7/ebino_fcg/eco/6_final.gds"

[[macro]]
name = "fcg_engine"
lef = "build/fcg_engine/views/fcg_engine.lef"
gds = "build/fcg_engine/results/asap7/fcg_engine/eco/6_final.gds"
lib = { slow = "build/fcg_engine/views/fcg_engine_slow.lib", fast = "build/fcg_engine/views/fcg_engine_fast.lib", typical = "build/fcg_engine/views/fcg_engine_typ.lib" }

