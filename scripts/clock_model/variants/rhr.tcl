# ---------------------------------------------------------------------------
# rhr.tcl  Clock wire variant, channel nets apart from the rest
# ---------------------------------------------------------------------------

# Every clock net first takes the west values, then each net with a pin east
# of the slice columns is estimated again with the channel values.
proc cxp_top_clock_model {} {
  set_wire_rc -clock -h_resistance 0.0250 -h_capacitance 0.21 -v_resistance 0.0193 -v_capacitance 0.19
}

proc cxp_top_clock_nets {} {
  set block [ord::get_db_block]
  set column_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cxp_slice"} {
      set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    }
  }
  set_wire_rc -clock -h_resistance 0.0250 -h_capacitance 0.21 -v_resistance 0.0193 -v_capacitance 0.08
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set channel 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { set x [[[$iterm getInst] getBBox] xMin] }
      if {$x > $column_east} {
        set channel 1
        break
      }
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$channel && $sta_net ne ""} { est::estimate_parasitic_net $sta_net }
  }
  sta::delays_invalid
}
