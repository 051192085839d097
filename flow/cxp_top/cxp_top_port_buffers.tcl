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

source $::env(CXP_COMMON_DIR)/cxp_cells.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set limit [expr {5.0 * $dbu}]

set moved 0
set inserted 0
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
utl::info FLW 60 [format "Port buffers moved to their ports: %d, the farthest %.1f um away; %d inserted." \
  $moved $farthest $inserted]

# The wires from the moved buffers to their logic get repeaters.
estimate_parasitics -placement
repair_design_helper
