{
  "top": "pyr_tile",
  "files": ["rtl/pyr_pkg.sv", "rtl/lib/pyr_icg.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "chancel_pyr_tb", "files": ["rtl/pyr_pkg.sv", "rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv", "tb/chancel_pyr_tb.sv"],
            "inc": [], "data": ["tests/cases"], "instance": "dut.g_tile[5].u_tile",
            "plusargs": ["+test=workload", "+test=extremes", "+test=tile_order", "+test=identity",
                         "+test=backtoback", "+test=backpressure", "+test=conflicts", "+test=core_reset",
                         "+test=ring_reset", "+test=ring_write", "+test=malformed", "+test=interleave"]},
  "spec": "doc/plan.rst",
  "model": "model/pyr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/pyr_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
