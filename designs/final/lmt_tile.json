{
  "top": "lmt_tile",
  "files": [
    "build/final/rtl/lmt_pkg.sv",
    "build/final/rtl/lmt_ecc_pkg.sv",
    "build/final/rtl/lmt_alloc.sv",
    "build/final/rtl/lmt_arbiter.sv",
    "build/final/rtl/lmt_bank.sv",
    "build/final/rtl/lmt_client.sv",
    "build/final/rtl/lmt_clock_gate.sv",
    "build/final/rtl/lmt_combine_buffer.sv",
    "build/final/rtl/lmt_count_add.sv",
    "build/final/rtl/lmt_credit_counters.sv",
    "build/final/rtl/lmt_csr_file.sv",
    "build/final/rtl/lmt_csr_port.sv",
    "build/final/rtl/lmt_ecc_correct.sv",
    "build/final/rtl/lmt_ecc_encode.sv",
    "build/final/rtl/lmt_ecc_syndrome.sv",
    "build/final/rtl/lmt_event_counter.sv",
    "build/final/rtl/lmt_hash.sv",
    "build/final/rtl/lmt_inflight.sv",
    "build/final/rtl/lmt_issue_window.sv",
    "build/final/rtl/lmt_output_buffer.sv",
    "build/final/rtl/lmt_port.sv",
    "build/final/rtl/lmt_read_stage.sv",
    "build/final/rtl/lmt_regs.sv",
    "build/final/rtl/lmt_request_queue.sv",
    "build/final/rtl/lmt_reset_sync.sv",
    "build/final/rtl/lmt_response_register.sv",
    "build/final/rtl/lmt_scrubber.sv",
    "build/final/rtl/lmt_seed_fold.sv",
    "build/final/rtl/lmt_skid_buffer.sv",
    "build/final/rtl/lmt_sram.sv",
    "build/final/rtl/lmt_subbank.sv",
    "build/final/rtl/lmt_subbank_arbiter.sv",
    "build/final/rtl/lmt_sync.sv",
    "build/final/rtl/lmt_table_clear.sv",
    "build/final/rtl/lmt_tile.sv",
    "build/final/rtl/lmt_update.sv",
    "build/final/rtl/lmt_update_queue.sv",
    "build/final/rtl/lmt_write_slot.sv",
    "build/final/rtl/lmt_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmt_tile_tb",
    "files": [
      "tb/lmt_ref_model.sv",
      "tb/lmt_tile_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=permutation",
      "+test=updates",
      "+test=registers",
      "+test=ecc",
      "+test=scrub_hazard",
      "+test=resets_core",
      "+test=resets_reg",
      "+test=resets_both",
      "+test=count_hot,count_update,count_full,count_scrub",
      "+test=hot_subbank,count_mixed,count_saturate,count_uncorrectable",
      "+test=count_reserved,count_reset,workload_counted"
    ],
    "defines": [
      "LMT_FINAL"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lmt_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "lmt_bank",
    "lmt_client"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lmt_tile/setup.tcl",
    "sdc": [
      "constraints/lmt_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
