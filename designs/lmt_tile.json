{
  "top": "lmt_tile",
  "files": [
    "rtl/lmt_pkg.sv",
    "rtl/lmt_ecc_pkg.sv",
    "rtl/lmt_alloc.sv",
    "rtl/lmt_arbiter.sv",
    "rtl/lmt_bank.sv",
    "rtl/lmt_client.sv",
    "rtl/lmt_clock_gate.sv",
    "rtl/lmt_credit_counters.sv",
    "rtl/lmt_csr_file.sv",
    "rtl/lmt_csr_port.sv",
    "rtl/lmt_ecc_correct.sv",
    "rtl/lmt_ecc_encode.sv",
    "rtl/lmt_ecc_syndrome.sv",
    "rtl/lmt_event_counter.sv",
    "rtl/lmt_hash.sv",
    "rtl/lmt_inflight.sv",
    "rtl/lmt_issue_window.sv",
    "rtl/lmt_output_buffer.sv",
    "rtl/lmt_port.sv",
    "rtl/lmt_read_stage.sv",
    "rtl/lmt_regs.sv",
    "rtl/lmt_request_queue.sv",
    "rtl/lmt_reset_sync.sv",
    "rtl/lmt_response_register.sv",
    "rtl/lmt_scrubber.sv",
    "rtl/lmt_seed_fold.sv",
    "rtl/lmt_skid_buffer.sv",
    "rtl/lmt_sram.sv",
    "rtl/lmt_subbank.sv",
    "rtl/lmt_subbank_arbiter.sv",
    "rtl/lmt_sync.sv",
    "rtl/lmt_table_clear.sv",
    "rtl/lmt_tile.sv",
    "rtl/lmt_update.sv",
    "rtl/lmt_update_queue.sv",
    "rtl/lmt_write_slot.sv",
    "rtl/lmt_xbar.sv"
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
      "+test=hot_subbank"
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