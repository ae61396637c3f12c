{
  "top": "che",
  "files": [
    "build/che_b1/rtl/che_axil_slave.sv",
    "build/che_b1/rtl/che_capture.sv",
    "build/che_b1/rtl/che_clock_gate.sv",
    "build/che_b1/rtl/che_est_datapath.sv",
    "build/che_b1/rtl/che_est_round.sv",
    "build/che_b1/rtl/che_estimator.sv",
    "build/che_b1/rtl/che_fit.sv",
    "build/che_b1/rtl/che_levinson.sv",
    "build/che_b1/rtl/che_output.sv",
    "build/che_b1/rtl/che_reciprocal.sv",
    "build/che_b1/rtl/che_regbank.sv",
    "build/che_b1/rtl/che_reset_sync.sv",
    "build/che_b1/rtl/che_residual.sv",
    "build/che_b1/rtl/che_sequencer.sv",
    "build/che_b1/rtl/che_sram_acc.sv",
    "build/che_b1/rtl/che_sram_cap.sv",
    "build/che_b1/rtl/che_sram_gram.sv",
    "build/che_b1/rtl/che_sram_out.sv",
    "build/che_b1/rtl/che_sram_pinv.sv",
    "build/che_b1/rtl/che_sync.sv",
    "build/che_b1/rtl/che.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "axil_clk",
      "period_ns": 17.3611,
      "target_ns": 17.3611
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
      "build/che_b1/tb/che_tb.sv"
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
