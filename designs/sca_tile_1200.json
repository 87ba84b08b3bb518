{
  "top": "sca_tile",
  "files": [
    "rtl/common/sca_pkg.sv",
    "rtl/common/sca_clkgate.sv",
    "rtl/tile/sca_pe_head.sv",
    "rtl/tile/sca_pe_product.sv",
    "rtl/tile/sca_pe.sv",
    "rtl/tile/sca_abuf.sv",
    "rtl/tile/sca_drain.sv",
    "rtl/tile/sca_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sca_tile_tb",
    "files": ["tb/sca_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=taps",
      "+test=workload",
      "+test=results",
      "+test=backtoback",
      "+test=accumulate",
      "+test=overflow",
      "+test=dead",
      "+test=reset",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sca_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile.mk", "sdc": ["constraints/sca_tile_1200.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
