{
  "top": "che",
  "files": [
    "rtl/che_axil_slave.sv",
    "rtl/che_capture.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_est_datapath.sv",
    "rtl/che_est_round.sv",
    "rtl/che_estimator.sv",
    "rtl/che_fit.sv",
    "rtl/che_levinson.sv",
    "rtl/che_output.sv",
    "rtl/che_reciprocal.sv",
    "rtl/che_regbank.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_residual.sv",
    "rtl/che_sequencer.sv",
    "rtl/che_sram_acc.sv",
    "rtl/che_sram_cap.sv",
    "rtl/che_sram_gram.sv",
    "rtl/che_sram_out.sv",
    "rtl/che_sram_pinv.sv",
    "rtl/che_sync.sv",
    "rtl/che.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "axil_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "dfe_clk",
      "period_ns": 48.8281,
      "target_ns": 48.8281
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "che_tb",
    "files": [
      "tb/che_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gsm",
      "+test=td_modes",
      "+test=reset_dfe",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_random",
      "+test=axil",
      "+test=backpressure",
      "+test=windows"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/che_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
