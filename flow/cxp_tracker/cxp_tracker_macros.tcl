# ---------------------------------------------------------------------------
# cxp_tracker_macros.tcl  Entry table macros on the west edge
# ---------------------------------------------------------------------------

# Both halves of the entry table stand on the west edge, mirrored so that
# their pins face the logic to the east, just north of the band of spine
# pins. Entries 0 to 127 (lo) are the lower macro.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

# Lower edge of the table, clear of the spine pin band and its halo
set table_south [expr {$core_south + 55.0}]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![regexp {u_table_(lo|hi)[./]u_macro$} [$inst getName] -> half]} {
    error "macros: unexpected macro [$inst getName]"
  }
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$half eq "lo" ? $table_south : $table_south + $height}]
  place_macro -macro_name [$inst getName] -location [list $core_west $y] -orientation MY
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 2} {
  error "macros: found $placed table macros, expected 2"
}

# Pin side strip
# The read and write ports need room for hold buffers after the tree. A
# soft blockage keeps global placement out of the 4 um beside the pin edge
# and leaves it to the repairs.
set strip 4.0
set halo 2.0
set west_x 0
set south_y 1e9
set north_y 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west_x [expr {max($west_x, [$box xMax] / double($dbu))}]
  set south_y [expr {min($south_y, [$box yMin] / double($dbu))}]
  set north_y [expr {max($north_y, [$box yMax] / double($dbu))}]
}
set edge [expr {$west_x + $halo}]
create_blockage -region [list $edge $south_y [expr {$edge + $strip}] $north_y] -soft
