{
  "top": "fcg_engine",
  "files": [
    "rtl/fcg_pkg.sv",
    "rtl/fcg_sync.sv",
    "rtl/fcg_clock_gate.sv",
    "rtl/fcg_frame_ram.sv",
    "rtl/fcg_table_ram.sv",
    "rtl/fcg_work_ram.sv",
    "rtl/fcg_gauss.sv",
    "rtl/fcg_shaper.sv",
    "rtl/fcg_twiddle_rom.sv",
    "rtl/fcg_butterfly.sv",
    "rtl/fcg_ifft.sv",
    "rtl/fcg_producer.sv",
    "rtl/fcg_divider.sv",
    "rtl/fcg_config.sv",
    "rtl/fcg_frame_store.sv",
    "rtl/fcg_update.sv",
    "rtl/fcg_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fcg_engine_tb",
    "files": ["tb/fcg_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=mixed",
      "+test=epoch",
      "+test=restart",
      "+test=gated",
      "+test=config",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fcg_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fcg_engine/config.mk", "sdc": ["flow/fcg_engine/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
