# ---------------------------------------------------------------------------
# cxp_top_1ghz_func.sdc  Top level constraints, 1.0 GHz revision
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

# The memories sit inside the partitions. A flat read of the whole die sees
# them, and their typical-only views then take 10% each way.
foreach memory {fakeram_256x128 fakeregfile_128x64} {
  set memory_cells [get_lib_cells -quiet */$memory]
  if {[llength $memory_cells]} {
    set_timing_derate -early 0.90 -cell_delay $memory_cells
    set_timing_derate -late 1.10 -cell_delay $memory_cells
  }
}

# ===========================================================================
# Boundary
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ===========================================================================
# Fabric, west edge (45% of the period)
# ===========================================================================

set fabric_budget [expr {0.45 * $clk_period}]

set fabric_inputs [get_ports {fab_snp_req_valid fab_snp_req_data* fab_fill_valid fab_fill_data* fab_snp_rsp_ready}]
set_input_delay {*}$outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs

set fabric_outputs [get_ports {fab_snp_req_ready fab_fill_ready fab_snp_rsp_valid fab_snp_rsp_data*}]
set_output_delay {*}$outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# ===========================================================================
# Link, east edge (40% of the period)
# ===========================================================================

set link_budget [expr {0.40 * $clk_period}]

set link_inputs [get_ports {lnk_tx_credit lnk_rx_valid lnk_rx_data* lnk_link_up}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

set link_outputs [get_ports {lnk_tx_valid lnk_tx_data* lnk_rx_credit lnk_proxy_up}]
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# ===========================================================================
# AHB-Lite, south edge (55% of the period)
# ===========================================================================

set ahb_budget [expr {0.55 * $clk_period}]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# ===========================================================================
# Test, south edge
# ===========================================================================

# scan_en and scan_in run 180 um north to the partitions' pins at the spine.
# 20% of the period (200 ps), 120 ps of wire and the scan_en buffer tree stay
# inside the 50% that the partitions allow for their inputs. A partition's
# scan_out arrives within 30% and then crosses the same 180 um, so 30% is
# left outside.
# scan_en and test_mode stay free in the flow, so that it times and repairs
# the shift paths too.
set test_input_budget  [expr {0.20 * $clk_period}]
set test_output_budget [expr {0.30 * $clk_period}]

set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $test_input_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# Functional operation holds the scan enable and test mode low. Sign-off
# times their changes in the shift mode, at the shift clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

set_output_delay {*}$outside -max $test_output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# ===========================================================================
# Reset
# ===========================================================================

# rst_n is asynchronous at the pin and enters the two-flop synchronizer, so
# it has no input delay. Its wire is held to one period, and hold is not
# checked because the synchronizer resolves any arrival time.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
