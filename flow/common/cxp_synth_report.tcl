# ---------------------------------------------------------------------------
# cxp_synth_report.tcl  Netlist copy and cell figures after synthesis
# ---------------------------------------------------------------------------

source $::env(CXP_COMMON_DIR)/cxp_cells.tcl

write_verilog $::env(RESULTS_DIR)/1_synth.v
cxp_report_cells $::env(REPORTS_DIR)/1_synth_cells.rpt
