{
  "top": "kiviuq_amc",
  "files": [
    "rtl/amc_pkg.sv",
    "rtl/amc_accum.sv",
    "rtl/amc_clock_gate.sv",
    "rtl/amc_cordic.sv",
    "rtl/amc_core_link.sv",
    "rtl/amc_divider.sv",
    "rtl/amc_fft.sv",
    "rtl/amc_fft_adder.sv",
    "rtl/amc_fft_butterfly.sv",
    "rtl/amc_fft_cosine.sv",
    "rtl/amc_fft_cosine_table.sv",
    "rtl/amc_fft_csa.sv",
    "rtl/amc_fft_delay.sv",
    "rtl/amc_fft_memory_stage.sv",
    "rtl/amc_fft_twiddle.sv",
    "rtl/amc_hist.sv",
    "rtl/amc_hist_update.sv",
    "rtl/amc_ingress.sv",
    "rtl/amc_line_search.sv",
    "rtl/amc_phase_stat.sv",
    "rtl/amc_reset_sync.sv",
    "rtl/amc_ring_fit.sv",
    "rtl/amc_ring_node.sv",
    "rtl/amc_sequencer.sv",
    "rtl/amc_spectral.sv",
    "rtl/amc_sram_1p.sv",
    "rtl/amc_sram_2p.sv",
    "rtl/amc_sync.sv",
    "rtl/amc_tree.sv",
    "rtl/amc_window.sv",
    "rtl/kiviuq_amc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kiviuq_amc_tb",
    "files": [
      "tb/kiviuq_amc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=rates_odd",
      "+test=levels",
      "+test=phase",
      "+test=stream",
      "+test=regs",
      "+test=tree_errors",
      "+test=reset_ring",
      "+test=reset_core",
      "+test=results_copy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kiviuq_amc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_classify_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
