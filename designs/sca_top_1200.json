{
  "top": "sca_top",
  "files": [
    "rtl/common/sca_pkg.sv",
    "rtl/common/sca_clkgate.sv",
    "rtl/common/sca_sync.sv",
    "rtl/common/sca_sram.sv",
    "rtl/tile/sca_pe_head.sv",
    "rtl/tile/sca_pe_product.sv",
    "rtl/tile/sca_pe.sv",
    "rtl/tile/sca_abuf.sv",
    "rtl/tile/sca_drain.sv",
    "rtl/tile/sca_tile.sv",
    "rtl/top/sca_slice.sv",
    "rtl/top/sca_sram_port.sv",
    "rtl/top/sca_feeder.sv",
    "rtl/top/sca_loader.sv",
    "rtl/top/sca_collector.sv",
    "rtl/top/sca_core_ctrl.sv",
    "rtl/top/sca_ahb_regs.sv",
    "rtl/top/sca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sca_top_tb",
    "files": ["tb/sca_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=drift",
      "+test=floods",
      "+test=passes",
      "+test=errors",
      "+test=fp8",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=resets",
      "+test=registers",
      "+test=interrupt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sca_model.py",
  "macros": ["fakeram_256x128", "sca_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/sca_top_1200.sdc"]},
  "goal": {"figure": "peak_macs_per_pe", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
