{
  "top": "brayer_msu",
  "files": [
    "rtl/msu_pkg.sv",
    "rtl/brayer_msu.sv",
    "rtl/msu_clear_timer.sv",
    "rtl/msu_clock_gate.sv",
    "rtl/msu_config_crossing.sv",
    "rtl/msu_counter_crossing.sv",
    "rtl/msu_counters.sv",
    "rtl/msu_credit_guard.sv",
    "rtl/msu_decoder.sv",
    "rtl/msu_delay_line.sv",
    "rtl/msu_dispatch.sv",
    "rtl/msu_in_flight_table.sv",
    "rtl/msu_last_store_table.sv",
    "rtl/msu_regfile_32x46.sv",
    "rtl/msu_report_capture.sv",
    "rtl/msu_result.sv",
    "rtl/msu_ring.sv",
    "rtl/msu_ring_node.sv",
    "rtl/msu_ring_registers.sv",
    "rtl/msu_slice_predictor.sv",
    "rtl/msu_squash_merge.sv",
    "rtl/msu_sram_256x32.sv",
    "rtl/msu_steering.sv",
    "rtl/msu_store_set_table.sv",
    "rtl/msu_sync.sv",
    "rtl/msu_train_sequencer.sv",
    "rtl/msu_training.sv",
    "rtl/msu_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "brayer_msu_tb",
    "files": [
      "model/msu_model.sv",
      "tb/brayer_msu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=credit_exhaustion",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=squash_refetch",
      "+test=training",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/msu_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brayer_msu.sdc"
    ]
  },
  "goal": {
    "figure": "workload_input_slack",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
