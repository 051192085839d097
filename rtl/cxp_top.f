rtl/cxp_reset_sync.sv
rtl/cxp_top_reset.sv
rtl/cxp_top_arbiter.sv
rtl/cxp_top_weighted_arbiter.sv
rtl/cxp_top_skid.sv
rtl/cxp_top_bypass_buffer.sv
rtl/cxp_top_counter.sv
rtl/cxp_top_request.sv
rtl/cxp_top_forward.sv
rtl/cxp_top_response.sv
rtl/cxp_top_ahb.sv
rtl/cxp_top.sv
