{
  "top": "cxp_top",
  "files": [
    "rtl/cxp_clock_gate.sv",
    "rtl/cxp_sram_256x128.sv",
    "rtl/cxp_slice_bank_queue.sv",
    "rtl/cxp_slice_fifo.sv",
    "rtl/cxp_slice_back_inv_queue.sv",
    "rtl/cxp_slice_evict_buffer.sv",
    "rtl/cxp_slice_compare.sv",
    "rtl/cxp_slice.sv",
    "rtl/cxp_regfile_128x64.sv",
    "rtl/cxp_tracker_find_first.sv",
    "rtl/cxp_tracker_free_map.sv",
    "rtl/cxp_tracker_arbiter.sv",
    "rtl/cxp_tracker_table.sv",
    "rtl/cxp_tracker_tx_queue.sv",
    "rtl/cxp_tracker_rx_queue.sv",
    "rtl/cxp_tracker_rx_check.sv",
    "rtl/cxp_tracker_answer.sv",
    "rtl/cxp_tracker_link_state.sv",
    "rtl/cxp_tracker.sv",
    "rtl/cxp_reset_sync.sv",
    "rtl/cxp_top_reset.sv",
    "rtl/cxp_top_arbiter.sv",
    "rtl/cxp_top_weighted_arbiter.sv",
    "rtl/cxp_top_skid.sv",
    "rtl/cxp_top_bypass_buffer.sv",
    "rtl/cxp_top_counter.sv",
    "rtl/cxp_top_request.sv",
    "rtl/cxp_top_forward.sv",
    "rtl/cxp_top_response.sv",
    "rtl/cxp_top_ahb.sv",
    "rtl/cxp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cxp_tb",
    "files": [
      "tb/cxp_tb_pkg.sv",
      "tb/cxp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=evict_full",
      "+test=backpressure",
      "+test=double_free",
      "+test=victims",
      "+test=same_bank",
      "+test=reset+link_reset",
      "+test=stray",
      "+test=forward_all",
      "+test=ahb",
      "+test=fill_pass+turns_victims+turns_snoops+queues_full+queues_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cxp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "cxp_slice",
    "cxp_tracker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cxp_top/config.mk",
    "sdc": [
      "constraints/cxp_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
