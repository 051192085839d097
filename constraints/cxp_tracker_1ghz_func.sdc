# ---------------------------------------------------------------------------
# cxp_tracker_1ghz_func.sdc  Link tracker constraints, 1.0 GHz revision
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

# The entry table macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ===========================================================================
# Boundary
# ===========================================================================

# Every pin faces a top-level repeater or port buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget derivation from the floorplan
#   The shares are those of the 960 MHz revision. Outputs leave registers at
#   the pin edges. The tracker keeps 30% of the period (300 ps) for
#   clock-to-output and the wire to the pin, as the slices do, so the
#   outside is given 70% (700 ps).
#   Spine inputs come from the slices' forward FIFOs through the AND-OR merge
#   or from top registers. The farthest source is the west end of u_slice0,
#   215 um from the tracker's west edge: 140 ps of wire at 0.65 ps/um, 50 ps
#   of merge and the source's 30% give 490 ps, so inputs take 50% (500 ps).
#   Link inputs reach the east edge pins straight from the top's lnk_* ports,
#   which carry 40% of the period, plus a port buffer and a short wire, which
#   is within 50%. The top's 40% output budget on lnk_* leaves 300 ps for the
#   port buffer after the tracker's 30%.
set input_budget  [expr {0.50 * $clk_period}]
set output_budget [expr {0.70 * $clk_period}]

# Hold budget of the spine outputs, as in the slice: the top's capture
# registers are clocked up to 36.3 ps after the port registers at FF.
set output_hold_budget -40.0

# ===========================================================================
# Forward bus from the slices, completions and answers
# ===========================================================================

set spine_inputs [get_ports {fwd_req* fwd_kind fwd_addr* fwd_inv fwd_txn* fwd_src* fwd_eb_valid fwd_eb_index* ans_ready init_done}]
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

set spine_outputs [get_ports {fwd_grant* cmp_valid cmp_slice* cmp_eb_index* ans_valid ans_txn* ans_src* ans_state* ready link_active evt_* rx_drop_entry*}]
set_output_delay {*}$outside -max $output_budget $spine_outputs
set_output_delay {*}$outside -min $output_hold_budget $spine_outputs

# ===========================================================================
# Link interface
# ===========================================================================

set link_inputs [get_ports {lnk_tx_credit lnk_rx_valid lnk_rx_data* lnk_link_up}]
set_input_delay {*}$outside -max $input_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

set link_outputs [get_ports {lnk_tx_valid lnk_tx_data* lnk_rx_credit lnk_proxy_up}]
set_output_delay {*}$outside -max $output_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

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
