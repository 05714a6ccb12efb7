{
  "top": "ebino_fcg",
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
    "rtl/fcg_engine.sv",
    "rtl/fcg_apb_slave.sv",
    "rtl/fcg_core_regs.sv",
    "rtl/fcg_timebase.sv",
    "rtl/fcg_lane.sv",
    "rtl/fcg_crossbar.sv",
    "rtl/ebino_fcg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ebino_fcg_tb",
    "files": ["tb/ebino_fcg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=stalls +seed=2", "+test=stalls +seed=11", "+test=freeze +seed=5",
                 "+test=epoch +seed=3", "+test=apb +seed=4", "+test=resets +seed=6", "+test=restart +seed=7",
                 "+test=epochs +seed=8", "+test=crossbar +seed=9", "+test=seam +seed=12", "+test=reset_epoch +seed=13"]
  },
  "spec": "doc/plan.rst",
  "model": "model/fcg_model.py",
  "macros": ["fcg_engine", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ebino_fcg/config.mk", "sdc": ["flow/ebino_fcg/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
