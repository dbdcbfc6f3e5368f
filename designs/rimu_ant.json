{
  "top": "rimu_ant",
  "files": [
    "rtl/rimu_sync.sv",
    "rtl/rimu_rst_sync.sv",
    "rtl/rimu_clkgate.sv",
    "rtl/rimu_ant_ingress.sv",
    "rtl/rimu_ant_fifo.sv",
    "rtl/rimu_ant_config.sv",
    "rtl/rimu_ant_coef.sv",
    "rtl/rimu_ant_history.sv",
    "rtl/rimu_ant_phase.sv",
    "rtl/rimu_ant_issue.sv",
    "rtl/rimu_ant_cell.sv",
    "rtl/rimu_ant_array.sv",
    "rtl/rimu_ant_packer.sv",
    "rtl/rimu_ant.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.01725, "target_ns": 1.01725},
    {"port": "clk_rx", "period_ns": 2.71267, "target_ns": 2.71267}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_rx_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rimu_ant_tb",
    "files": ["tb/rimu_ant_tb.sv"],
    "inc": [],
    "data": ["tests/cases/ant"],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=configs",
      "+test=spacing",
      "+test=relief +rx_ppm=3000",
      "+test=overflow +rx_ppm=200000",
      "+test=rx_reset",
      "+test=resets",
      "+test=core_reset",
      "+test=changes",
      "+test=marks",
      "+test=registers",
      "+test=flush"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rimu_ant_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/rimu_ant.func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
