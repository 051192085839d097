# ---------------------------------------------------------------------------
# cxp_top_pins.tcl  Port regions by edge beside their partitions
# ---------------------------------------------------------------------------

set pin_block [ord::get_db_block]
set pin_die   [$pin_block getDieArea]

proc partition_span {pattern axis} {
  set low  ""
  set high ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$axis eq "x"} {
      set inst_low  [$box xMin]
      set inst_high [$box xMax]
    } else {
      set inst_low  [$box yMin]
      set inst_high [$box yMax]
    }
    if {$low eq "" || $inst_low < $low} {
      set low $inst_low
    }
    if {$high eq "" || $inst_high > $high} {
      set high $inst_high
    }
  }
  if {$low eq ""} {
    error "cxp_top_pins: no partition matches $pattern"
  }
  return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

proc port_range {pattern first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports [get_ports [format $pattern $bit]]
  }
  return $ports
}

set die_width  [ord::dbu_to_microns [$pin_die xMax]]
set die_height [ord::dbu_to_microns [$pin_die yMax]]

lassign [partition_span u_slice0  x] column1_low column1_high
lassign [partition_span u_slice1  x] column2_low column2_high
lassign [partition_span u_tracker x] tracker_low tracker_high
lassign [partition_span u_tracker y] tracker_bottom tracker_top
lassign [partition_span u_slice2  y] south_bottom south_top
lassign [partition_span u_slice0  y] north_bottom north_top

# ---------------------------------------------------------------------------
# West edge: fabric
# ---------------------------------------------------------------------------

# The fabric ports are kept within 110 um of the spine, because the fabric
# queues and the west merge stage sit at the spine's west end.
set spine_centre [expr {($south_top + $north_bottom) / 2.0}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" \
  [expr {$spine_centre - 110.0}] [expr {$spine_centre + 110.0}]] \
  -pin_names [get_ports fab_*]

# ---------------------------------------------------------------------------
# East edge: link, beside the tracker
# ---------------------------------------------------------------------------

set_io_pin_constraint -region [format "right:%.3f-%.3f" $tracker_bottom $tracker_top] \
  -pin_names [get_ports lnk_*]

# ---------------------------------------------------------------------------
# North edge: clock above the tracker channel
# ---------------------------------------------------------------------------

# The 40 um PLL keep-out starts west of the tracker, so it bounds the region.
# The region ends 0.5 um short of it, since an M3 pin at its very end
# reached into the keep-out.
set keepout_x [expr {min($tracker_low, $die_width - 40.0)}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $column2_high [expr {$keepout_x - 0.5}]] \
  -pin_names [get_ports clk]

# ---------------------------------------------------------------------------
# South edge: AHB, reset and scan
# ---------------------------------------------------------------------------

# The top's own chain 39 starts and ends among the AHB registers of the east
# area (chains are stitched in bands by x), so its ports sit there too; from
# the west strip its wires ran along the south edge under the slices.
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $tracker_low $die_width] \
  -pin_names [concat [get_ports ahb_*] [port_range {scan_in[%d]} 32 35] \
                [port_range {scan_out[%d]} 32 35] [get_ports {scan_in[39] scan_out[39]}]]

# The south edge is free of partitions only in the west strip, the channel
# between the slice columns and east of the second column, and each port's
# buffer must stand beside its port. The scan ports of a slice column sit in
# the free span nearest to it: the west strip for the first column and the
# tracker channel for the second. The channel between the columns has no
# free site at its south end (the partitions' halos), and its port buffers
# were legalized 98 um away. The wires run north in the strip and the
# tracker channel to the spine, where the slices' scan pins are.
set_io_pin_constraint -region [format "bottom:0.000-%.3f" $column1_low] \
  -pin_names [concat [port_range {scan_in[%d]} 36 38] [port_range {scan_out[%d]} 36 38] \
                [port_range {scan_in[%d]} 0 7] [port_range {scan_out[%d]} 0 7] \
                [port_range {scan_in[%d]} 16 23] [port_range {scan_out[%d]} 16 23]]

# The reset and test inputs sit there too, beside the reset synchronizer and
# the root of the scan enable's tree in the east area. From the west strip
# their wires ran 198 um east along the south edge on M2, under the slices,
# where no repeater can stand (up to 485 ps of slew at global route).
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $column2_high $tracker_low] \
  -pin_names [concat [get_ports {rst_n scan_en test_mode}] \
                [port_range {scan_in[%d]} 8 15] [port_range {scan_out[%d]} 8 15] \
                [port_range {scan_in[%d]} 24 31] [port_range {scan_out[%d]} 24 31]]
