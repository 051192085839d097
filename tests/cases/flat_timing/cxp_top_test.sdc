# ---------------------------------------------------------------------------
# cxp_top_test.sdc  Constraints of the bad flat timing case
# ---------------------------------------------------------------------------

# Times in ps
create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 10.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

set_input_delay 30.0 -clock clk [get_ports in_data]
set_output_delay 30.0 -clock clk [get_ports out_data]
