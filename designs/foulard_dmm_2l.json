{
  "top": "foulard_dmm",
  "files": [
    "rtl/dmm_pkg.sv",
    "rtl/dmm_icg.sv",
    "rtl/dmm_sync.sv",
    "rtl/dmm_rst_sync.sv",
    "rtl/dmm_sram_256x128.sv",
    "rtl/dmm_sram_256x64.sv",
    "rtl/dmm_rf_32x46.sv",
    "rtl/dmm_rf_64x64.sv",
    "rtl/dmm_intake.sv",
    "rtl/dmm_tri_intake.sv",
    "rtl/dmm_fnorm.sv",
    "rtl/dmm_accum_slots.sv",
    "rtl/dmm_accum_queue.sv",
    "rtl/dmm_accum_bank.sv",
    "rtl/dmm_accum.sv",
    "rtl/dmm_dir.sv",
    "rtl/dmm_shell.sv",
    "rtl/dmm_spass.sv",
    "rtl/dmm_leaf.sv",
    "rtl/dmm_result.sv",
    "rtl/dmm_seq.sv",
    "rtl/dmm_cdc.sv",
    "rtl/dmm_apb.sv",
    "rtl/foulard_dmm.sv"
  ],
  "inc": [],
  "defines": [
    "DMM_SHELL_LANES=2"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foulard_dmm_tb",
    "files": [
      "tb/dmm_tb_pkg.sv",
      "tb/foulard_dmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=throughput",
      "+test=directed",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_both",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmm_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_32x46",
      "model": [
        "rtl/models/fakeregfile_32x46.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/models/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/foulard_dmm_2l/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "cluster_period_vs_plan",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
