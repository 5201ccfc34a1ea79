{
  "top": "marfik_cpi",
  "files": [
    "rtl/cpi_pkg.sv",
    "rtl/cpi_sram_256x48.sv",
    "rtl/cpi_sram_256x64.sv",
    "rtl/cpi_sram_64x64.sv",
    "rtl/cpi_clock_gate.sv",
    "rtl/cpi_sync.sv",
    "rtl/cpi_reset_sync.sv",
    "rtl/cpi_phase_acc.sv",
    "rtl/cpi_sincos.sv",
    "rtl/cpi_cmul.sv",
    "rtl/cpi_lane.sv",
    "rtl/cpi_lane_tree.sv",
    "rtl/cpi_cordic_stage.sv",
    "rtl/cpi_cordic.sv",
    "rtl/cpi_pilot_in.sv",
    "rtl/cpi_writer.sv",
    "rtl/cpi_model_eval.sv",
    "rtl/cpi_sequencer.sv",
    "rtl/cpi_ls.sv",
    "rtl/cpi_result_out.sv",
    "rtl/cpi_apb_bridge.sv",
    "rtl/cpi_regs.sv",
    "rtl/marfik_cpi.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marfik_cpi_tb",
    "files": [
      "tb/marfik_cpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=malformed",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_core_reset",
      "+test=reset_weights",
      "+test=short_period",
      "+test=headers +seed=5",
      "+test=drops",
      "+test=noisy_pair"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpi_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/marfik_cpi.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_live_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
