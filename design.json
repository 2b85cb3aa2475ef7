{
  "top": "hmm_top",
  "files": [
    "rtl/hmm_pkg.sv",
    "rtl/hmm_apb_regs.sv",
    "rtl/hmm_bank_writer.sv",
    "rtl/hmm_clock_gate.sv",
    "rtl/hmm_edge_merger.sv",
    "rtl/hmm_input_stage.sv",
    "rtl/hmm_merge_groups.sv",
    "rtl/hmm_merge_input.sv",
    "rtl/hmm_merge_queue.sv",
    "rtl/hmm_reset_sync.sv",
    "rtl/hmm_row_scanner.sv",
    "rtl/hmm_scan_accumulator.sv",
    "rtl/hmm_scan_decode.sv",
    "rtl/hmm_scan_queue.sv",
    "rtl/hmm_scan_table.sv",
    "rtl/hmm_sram_bank.sv",
    "rtl/hmm_sync.sv",
    "rtl/hmm_top.sv",
    "rtl/hmm_trigger_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmm_tb",
    "files": [
      "tb/hmm_model.sv",
      "tb/hmm_model_cases.sv",
      "tb/hmm_stimulus.sv",
      "tb/hmm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundaries",
      "+test=boundaries,merger +seed=3",
      "+test=backpressure",
      "+test=backpressure +seed=9",
      "+test=tables,beyond,early",
      "+test=triggers,apb,boundary_rate,window_rate",
      "+test=resets,config_resets",
      "+test=workload +seed=9",
      "+test=latency,interior,far_side_latency",
      "+test=stalls,row_end,repairs",
      "+test=repair_latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/hmm_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hmm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_trigger",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}