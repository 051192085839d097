rtl/cxp_clock_gate.sv
rtl/cxp_sram_256x128.sv
rtl/cxp_slice_bank_queue.sv
rtl/cxp_slice_fifo.sv
rtl/cxp_slice_back_inv_queue.sv
rtl/cxp_slice_evict_buffer.sv
rtl/cxp_slice_compare.sv
rtl/cxp_slice.sv
