# ---------------------------------------------------------------------------
# cxp_top_port_buffers.tcl  Port buffers at their ports, before legalization
# ---------------------------------------------------------------------------

# Global placement puts a port's buffer anywhere on the straight line from
# the port to its logic, since either end gives the same wire length. The
# scan ports' buffers ended 176 um from their ports, next to the partition
# pins, and the ports then drove 176 um of wire (902 ps of slew). Each port
# buffer is moved to its port here, the detailed placement of the stage
# legalizes it beside the port, and repair_design buffers the wire from
# there to the logic.
#
# The resize step ahead of this one may already have split a port's wire
# with repeaters. Moving the first of them to the port left the rest of the
# wire to a port buffer 180 um away, which routed at 390 ps of slew. The
# buffers between a port and its logic are therefore reduced to the one
# nearest the port before it is moved.

source $::env(CXP_COMMON_DIR)/cxp_cells.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set limit [expr {5.0 * $dbu}]

set moved 0
set inserted 0
set removed 0
set port_buffer_cell BUFx2_ASAP7_75t_L
set farthest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} continue
  set box [[lindex $bpins 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]

  # Single-load buffer chain from the port
  set chain {}
  set link $inst
  while {$link ne "" && [string match BUF* [[$link getMaster] getName]]} {
    lappend chain $link
    set next ""
    set far_net [[$link findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
    if {$far_net ne "NULL" && [llength [$far_net getBTerms]] == 0} {
      set far_iterms {}
      foreach far_iterm [$far_net getITerms] {
        if {[$far_iterm getInst] ne $link} { lappend far_iterms $far_iterm }
      }
      if {[llength $far_iterms] == 1} {
        set next [[lindex $far_iterms 0] getInst]
      }
    }
    set link $next
  }
  # One buffer a call: remove_buffers with an empty or unmatched argument
  # strips every buffer of the design.
  foreach extra [lrange $chain 1 end] {
    set cell [get_cells -quiet [$extra getName]]
    if {[llength $cell] != 1} {
      utl::error FLW 70 "Port buffers: no single cell named [$extra getName]."
    }
    remove_buffers $cell
    incr removed
  }

  # The ports of the top's own scan chains reach their flops with no
  # buffer, since the chains are stitched after buffer_ports: one is
  # inserted at the port.
  if {![string match BUF* [$master getName]]} {
    set name port_buffer_$inserted
    # insert_buffer appends a number to the name, so its result is used.
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
      -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    set master [$inst getMaster]
    incr inserted
  }

  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$distance <= $limit} continue
  set farthest [expr {max($farthest, $distance / double($dbu))}]

  # Nearest point of the core that holds the whole cell
  set new_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set new_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $new_x $new_y
  incr moved
}
utl::info FLW 60 [format "Port buffers moved to their ports: %d, the farthest %.1f um away; %d inserted, %d repeaters removed." \
  $moved $farthest $inserted $removed]

# Cells over the partitions
source $::env(CXP_TOP_DIR)/cxp_top_legalize.tcl
cxp_lift_off_partitions

# Legalized here, so that the cells that legalization moves far can be
# named. The stage's own detailed placement then finds nothing to do.
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
set displaced {}
dict for {name location} $before {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$distance > 10.0} {
    lappend displaced [list $name $distance [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $displaced] 0 9] {
  utl::info FLW 64 [format "Legalized %s %.1f um from (%.1f %.1f) to (%.1f %.1f)." {*}$entry]
}
utl::info FLW 65 "Cells legalized more than 10 um away: [llength $displaced]."

# Repeaters on every wire longer than 90 um. The routed 146 to 180 um wires
# from the scan and reset port buffers reached 338 to 390 ps at SS, while
# the placement and global-route estimates read them under the 320 ps limit.
estimate_parasitics -placement
repair_design -max_wire_length 90 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
