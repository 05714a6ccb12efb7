include = "signoff/fcg_engine.common.toml"
design = "designs/fcg_engine.json"

[files]
synth = "build/fcg_engine/results/asap7/fcg_engine/base/1_2_yosys.v"
odb = "build/fcg_engine/results/asap7/fcg_engine/eco/6_final.odb"
gds = "build/fcg_engine/results/asap7/fcg_engine/eco/6_final.gds"

