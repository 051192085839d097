# ---------------------------------------------------------------------------
# cxp_slice_1ghz_func.sdc  Tag slice constraints, 1.0 GHz revision
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF
set clk_period 1000.0

# ===========================================================================
# Clock clk
# ===========================================================================

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 31.3 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The set macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ===========================================================================
# Boundary
# ===========================================================================

# Every pin faces a top-level repeater in the spine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget derivation from the floorplan
#   The shares are those of the 960 MHz revision. A partition output keeps
#   30% of the period (300 ps) for its register, the FIFO head mux (250 ps
#   at synthesis) and the wire to the pin, so the outside is given 70%
#   (700 ps). A partition input is driven by a top register or by another
#   partition's output register. The farthest source is 221 um away along
#   the spine (west strip to the east edge of u_slice1), about 145 ps of
#   wire at 0.65 ps/um (BUFx8 every 100 um, platform RC, SS, 5% derate).
#   With 50 ps for the spine's AND-OR merge and the 30% kept by the source,
#   it arrives within 495 ps, so inputs take 50% (500 ps). The top keeps
#   20% of the period plus the setup uncertainty (231 ps) between two
#   partitions.
set input_budget  [expr {0.50 * $clk_period}]
set output_budget [expr {0.70 * $clk_period}]

# Hold budget of the outputs. The top's capture registers are clocked up to
# 36.3 ps after this block's port registers at FF (clock report of the
# routed top), so an output must hold 40 ps past the mean edge. Without it
# flat timing missed hold by 5.6 ps on the response FIFO outputs, which the
# top's own repair had read as met from the views.
set output_hold_budget -40.0

# ===========================================================================
# Snoop and update broadcast buses (inputs)
# ===========================================================================

set broadcast_inputs [get_ports {snp_valid snp_addr* snp_inv snp_txn* snp_src* upd_valid upd_addr* upd_kind* upd_older fwd_all}]
set_input_delay {*}$outside -max $input_budget $broadcast_inputs
set_input_delay {*}$outside -min 0.0 $broadcast_inputs

# ===========================================================================
# Response, forward and completion handshakes
# ===========================================================================

set handshake_inputs [get_ports {rsp_ready fwd_grant cmp_valid cmp_eb_index*}]
set_input_delay {*}$outside -max $input_budget $handshake_inputs
set_input_delay {*}$outside -min 0.0 $handshake_inputs

set slice_outputs [get_ports {ready credit* rsp_valid rsp_txn* rsp_src* fwd_req fwd_kind fwd_addr* fwd_inv fwd_txn* fwd_src* fwd_eb_valid fwd_eb_index* evt_*}]
set_output_delay {*}$outside -max $output_budget $slice_outputs
set_output_delay {*}$outside -min $output_hold_budget $slice_outputs

# ===========================================================================
# Reset and scan
# ===========================================================================

# rst comes from the top's second reset pipeline register. scan_en stays
# free in the flow, so that it repairs hold on the shift paths as well.
set control_inputs [get_ports {rst scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# Functional operation holds the scan enable low. Sign-off times its
# changes in the shift mode, at the shift clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
