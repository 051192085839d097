# ---------------------------------------------------------------------------
# hvvr.tcl  Clock wire variant, one value across and one down
# ---------------------------------------------------------------------------

proc cxp_top_clock_model {} {
  set_wire_rc -clock -h_resistance 0.0203 -h_capacitance 0.21 -v_resistance 0.0300 -v_capacitance 0.09
}
