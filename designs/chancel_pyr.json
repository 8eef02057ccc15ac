{
  "top": "chancel_pyr",
  "files": ["rtl/pyr_pkg.sv", "rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "chancel_pyr_tb", "files": ["tb/chancel_pyr_tb.sv"], "inc": [], "data": ["tests/cases"],
            "plusargs": ["+test=workload", "+test=extremes", "+test=tile_order", "+test=identity",
                         "+test=backtoback", "+test=backpressure", "+test=conflicts", "+test=core_reset",
                         "+test=ring_reset", "+test=ring_write", "+test=malformed", "+test=interleave"]},
  "spec": "doc/interface.rst",
  "model": "model/pyr_model.py",
  "macros": ["fakeram_256x128", "pyr_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/chancel_pyr.func.sdc"]},
  "goal": {"figure": "lane_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
