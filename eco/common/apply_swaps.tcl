# ---------------------------------------------------------------------------
# apply_swaps.tcl  Vt swaps made on a routed database, wires kept
# ---------------------------------------------------------------------------

# ASAP7 masters of one function and size share their layout and differ in
# the Vt implant alone, so the routed wires stay valid across a swap and
# nothing is routed again. Reads ECO_IN_ODB and ECO_OUT_DIR/swaps.txt and
# writes the round's database, DEF, netlist and SDC to ECO_OUT_DIR.
source $::env(ECO_COMMON_DIR)/eco_procs.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_IN_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set out   $::env(ECO_OUT_DIR)

set count 0
set stream [open $out/swaps.txt]
while {[gets $stream line] >= 0} {
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error ECO 22 "Swap list: no instance $name or master $master_name"
  }
  if {![eco_same_footprint [[$inst getMaster] getName] $master_name]} {
    utl::error ECO 23 "Swap list: $name from [[$inst getMaster] getName] to $master_name is not a Vt swap"
  }
  $inst swapMaster $master
  incr count
}
close $stream
# The round script writes the list, one line a swap. An empty list is its
# finding that no swap helps (the round's log says how many it listed), and
# the round then keeps its input database; a missing list stops above.
if {$count == 0} {
  utl::report "ECO swap list $out/swaps.txt is empty: the round keeps its input database"
}
utl::report "ECO $count Vt swaps made, wires kept"
utl::report "ECO nets without wires [llength [eco_unrouted_nets]]"
if {[llength [eco_unrouted_nets]] > 0} {
  utl::error ECO 25 "Nets lost their wires: [lrange [eco_unrouted_nets] 0 9]"
}
eco_write $out
