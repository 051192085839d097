# ---------------------------------------------------------------------------
# clock_leaves.tcl  Leaf clock drivers moved to their registers (routed top)
# ---------------------------------------------------------------------------

# The whole sign-off run of commit ebf68ec failed the clock pin slew at 5
# registers of one leaf net (68.3 ps at TT against 60 ps): the tree builder
# bounds each leaf cluster to 30 um, but left the cluster's driver, with its
# dummy load, where the branch from the tap put it, about 100 um away. This
# stage moves the driver of every leaf net that holds only register clock
# pins and dummy loads to the centroid of its registers when it stands
# farther than ECO_LEAF_MAX_UM from it, moves the dummy loads beside it,
# legalizes the moved cells and their neighbours only, and routes their nets
# again. The tree's cells, nets and connections do not change.
# Run as a round (make run) with the ECO_* variables of eco_open.tcl.
source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl

eco_report start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_um $::env(ECO_LEAF_MAX_UM)

proc leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc leaf_place {inst x y} {
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  $inst setLocation [expr {int($x - $w / 2.0)}] [expr {int($y - $h / 2.0)}]
  $inst setPlacementStatus PLACED
}

remove_fillers
set moved {}
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver "NULL"
  set sinks {}
  set dummies {}
  set other 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isSequential] && [[$term getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      set other 1
    }
  }
  if {$driver eq "NULL" || $other || [llength $sinks] == 0 || [llength [$net getBTerms]] > 0} continue
  incr leaves
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [leaf_center $sink] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  lassign [leaf_center $driver] dx dy
  set distance [expr {(abs($dx - $cx) + abs($dy - $cy)) / $dbu}]
  if {$distance <= $max_um} continue
  utl::report [format "ECO leaf %s: driver %s %.1f um from its %d registers, moved to (%.1f %.1f)" \
    [$net getName] [$driver getName] $distance [llength $sinks] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  leaf_place $driver $cx $cy
  lappend moved [$driver getName]
  foreach dummy $dummies {
    leaf_place $dummy $cx $cy
    lappend moved [$dummy getName]
  }
}
utl::report "ECO [llength $moved] cells moved on $leaves leaf nets"

# ===========================================================================
# Legalization, routing and output
# ===========================================================================

set legalized [eco_legalize $moved 20]
set released [eco_release_nets $legalized]
utl::report "ECO [llength $released] nets released"
global_route -end_incremental
set unrouted [eco_unrouted_nets]
utl::report "ECO [llength $unrouted] nets to route in detail"
if {[llength $unrouted] > 0} {
  detailed_route -output_drc $eco_out/route_drc.rpt -verbose 1
}
utl::report "ECO router markers [eco_marker_count $eco_out/route_drc.rpt]"
filler_placement $::env(FILL_CELLS)
check_placement -verbose
eco_report routed
eco_write $eco_out
