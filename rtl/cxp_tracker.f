rtl/cxp_clock_gate.sv
rtl/cxp_regfile_128x64.sv
rtl/cxp_tracker_find_first.sv
rtl/cxp_tracker_free_map.sv
rtl/cxp_tracker_arbiter.sv
rtl/cxp_tracker_table.sv
rtl/cxp_tracker_tx_queue.sv
rtl/cxp_tracker_rx_queue.sv
rtl/cxp_tracker_rx_check.sv
rtl/cxp_tracker_answer.sv
rtl/cxp_tracker_link_state.sv
rtl/cxp_tracker.sv
