# ---------------------------------------------------------------------------
# cxp_top_clock_model.tcl  Clock wire estimate fitted to the routed top
# ---------------------------------------------------------------------------

# Clock wire per um, fitted to sign-off's SS extraction of the routed top:
#
#   across, M4 on the spine beside its buses      0.22 fF   20.3 ohm
#   down, M5 in the trunk channel and east column 0.085 fF  19.3 ohm
#   down, M5 west of the channel among signals    0.19 fF   19.3 ohm
#
# The platform's M5 figure (0.17 fF) is a mean over dense routing. The trunk
# channel and the column beside the tracker carry almost no other wires, so
# a clock wire there extracts at about half of it, while the spine and the
# west strip add coupling to the signal wires beside it. With the platform's
# M5 alone, the clock step read the east tap 58 ps and the partition taps 21
# to 34 ps later at SS than they came out routed. With this model every tap
# is within 2.8 ps.
#
# Nets that drive register or partition clock pins take the signal estimate
# in OpenROAD whatever is set here, and are left to it.

set ::cxp_clock_channel_rc [list -h_resistance 0.0203 -h_capacitance 0.22 \
                                 -v_resistance 0.0193 -v_capacitance 0.085]
set ::cxp_clock_west_rc    [list -h_resistance 0.0203 -h_capacitance 0.22 \
                                 -v_resistance 0.0193 -v_capacitance 0.19]

# Clock nets that stay west of the trunk channel
proc cxp_top_west_clock_nets {} {
  set block [ord::get_db_block]
  set column_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cxp_slice"} {
      set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    }
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set west 1
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { set x [[[$iterm getInst] getBBox] xMin] }
      if {$x > $column_east} {
        set west 0
        break
      }
    }
    if {$west} { lappend names [$net getName] }
  }
  return $names
}

proc cxp_top_clock_model {} {
  set_wire_rc -clock {*}$::cxp_clock_channel_rc
  estimate_parasitics -placement

  set_wire_rc -clock {*}$::cxp_clock_west_rc
  set west_nets 0
  foreach name [cxp_top_west_clock_nets] {
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} continue
    est::estimate_parasitic_net $sta_net
    incr west_nets
  }

  # The per-net estimate does not reach the timer's delay cache by itself.
  # The channel values stay set, so that a later plain estimate errs on the
  # west side (up to 19 ps) rather than doubling the trunk.
  sta::delays_invalid
  set_wire_rc -clock {*}$::cxp_clock_channel_rc
  utl::info FLW 95 "Clock wire model: $west_nets clock nets west of the trunk channel."
}

# A SPEF of the model: the channel estimate with the west clock nets taken
# from the west estimate (scripts/spef_merge.py). Writes PATH_CORNER.spef as
# estimate_parasitics does, then sets the model again.
proc cxp_top_clock_model_spef {path} {
  set stem [file rootname $path]
  set_wire_rc -clock {*}$::cxp_clock_channel_rc
  estimate_parasitics -placement -spef_file ${stem}_channel.spef
  set_wire_rc -clock {*}$::cxp_clock_west_rc
  estimate_parasitics -placement -spef_file ${stem}_west.spef
  set names [open ${stem}_west_nets.txt w]
  puts $names [join [cxp_top_west_clock_nets] "\n"]
  close $names
  foreach corner $::env(CORNERS) {
    exec python3 $::env(CXP_PROJECT_DIR)/scripts/spef_merge.py ${stem}_channel_$corner.spef \
      ${stem}_west_$corner.spef ${stem}_west_nets.txt ${stem}_$corner.spef
  }
  cxp_top_clock_model
}

# ===========================================================================
# The model at global route
# ===========================================================================

# Nets inside the tree: clock nets whose every load is a clock buffer or
# inverter (trunk, taps, delay chains and the tree's upper levels). Nets
# that reach register, clock gate or partition clock pins are left out.
proc cxp_top_inner_clock_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set inner 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 0
        break
      }
    }
    if {$inner && $loads > 0} { lappend names [$net getName] }
  }
  return $names
}

# Global-route estimate with the model on the tree's inner nets
# The global-route estimate timed the east tap and the register groups
# behind it about 16 ps later at FF than they came out routed (hub to east
# tap 48 ps against 29 ps), so that the stage's hold repair buffered the AHB
# inputs into the read-data registers, which the routed top then read 30 to
# 50 ps above their hold margin and 47 ps short of setup at SS. The inner
# clock nets therefore take the fitted model, as at the clock step, and
# every other net the global routes. ESTIMATE names the plain estimate
# command (the hook in cxp_top_groute_pre.tcl wraps estimate_parasitics).
# The SPEFs go to DIR.
proc cxp_top_clock_model_routes {estimate dir} {
  file mkdir $dir
  set stem $dir/5_1_grt_clock_model
  cxp_top_clock_model_spef ${stem}.spef
  $estimate -global_routing -spef_file ${stem}_routes.spef
  set inner [cxp_top_inner_clock_nets]
  set names [open ${stem}_inner_nets.txt w]
  puts $names [join $inner "\n"]
  close $names
  foreach corner $::env(CORNERS) {
    exec python3 $::env(CXP_PROJECT_DIR)/scripts/spef_merge.py ${stem}_routes_$corner.spef \
      ${stem}_$corner.spef ${stem}_inner_nets.txt ${stem}_merged_$corner.spef
  }
  $estimate -global_routing
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_merged_$corner.spef
  }
  utl::info FLW 96 "Clock wire model on [llength $inner] inner clock nets at global route."
}
