{
  "top": "rimu_axc",
  "files": [
    "rtl/rimu_ant.sv",
    "rtl/rimu_ant_array.sv",
    "rtl/rimu_ant_cell.sv",
    "rtl/rimu_ant_coef.sv",
    "rtl/rimu_ant_config.sv",
    "rtl/rimu_ant_fifo.sv",
    "rtl/rimu_ant_history.sv",
    "rtl/rimu_ant_ingress.sv",
    "rtl/rimu_ant_issue.sv",
    "rtl/rimu_ant_packer.sv",
    "rtl/rimu_ant_phase.sv",
    "rtl/rimu_axc.sv",
    "rtl/rimu_axc_arbiter.sv",
    "rtl/rimu_axc_frame.sv",
    "rtl/rimu_axc_ingress.sv",
    "rtl/rimu_axc_output.sv",
    "rtl/rimu_axc_planner.sv",
    "rtl/rimu_axc_regfile.sv",
    "rtl/rimu_axc_regport.sv",
    "rtl/rimu_axc_ring.sv",
    "rtl/rimu_axc_sched.sv",
    "rtl/rimu_axc_writer.sv",
    "rtl/rimu_clkgate.sv",
    "rtl/rimu_rst_sync.sv",
    "rtl/rimu_sram.sv",
    "rtl/rimu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "clk_rx0",
      "period_ns": 2.71267,
      "target_ns": 2.71267
    },
    {
      "port": "clk_rx1",
      "period_ns": 2.71267,
      "target_ns": 2.71267
    },
    {
      "port": "clk_rx2",
      "period_ns": 2.71267,
      "target_ns": 2.71267
    },
    {
      "port": "clk_rx3",
      "period_ns": 2.71267,
      "target_ns": 2.71267
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rimu_axc_tb",
    "files": [
      "tb/rimu_axc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/axc"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=unaligned +seed=3",
      "+test=successive",
      "+test=fourthirds",
      "+test=rxreset +seed=5",
      "+test=corereset +seed=6",
      "+test=regsweep",
      "+test=reconfig",
      "+test=overrun",
      "+test=drift",
      "+test=ringsize"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rimu_axc_model.py",
  "macros": [
    "fakeram_256x128",
    "rimu_ant"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rimu_axc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
