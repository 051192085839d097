# ---------------------------------------------------------------------------
# cxp_slice_macros.tcl  Set macros on the west and east edges
# ---------------------------------------------------------------------------

# Bank 0 takes the north pair and bank 1 the south pair, the lower ways (lo)
# the west edge and the upper ways (hi) the east edge. Each macro turns its
# pin edge toward the logic between them. The south pair is also flipped
# north-south, so that the read data pins of both banks lie near mid-height,
# where the D-stage register and the eviction buffer are placed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

set orientations {
  0,lo MY
  0,hi R0
  1,lo R180
  1,hi MX
}

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![regexp {u_bank([01])_(lo|hi)[./]u_macro$} [$inst getName] -> bank half]} {
    error "macros: unexpected macro [$inst getName]"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  if {$half eq "lo"} {
    set x $core_west
  } else {
    set x [expr {$core_east - $width}]
  }
  # place_macro snaps to the nearest M4 track, so the north pair starts
  # half a pitch low to stay inside the core.
  if {$bank == 0} {
    set y [expr {$core_north - $height - 0.024}]
  } else {
    set y $core_south
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientations $bank,$half]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  error "macros: found $placed set macros, expected 4"
}

# Pin side strips
# Read data and address pins need room for the hold buffers that the fast
# corner adds after the tree (50 ps on every input). A soft blockage keeps
# global placement out of the 4 um beside each pin edge and leaves it to the
# repairs. A partial blockage would do the same, but the detailed placer
# takes it as hard and then finds the row end caps inside it.
set strip 4.0
set halo 2.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set south [expr {[$box yMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  if {[string match *_lo* [$inst getName]]} {
    set edge [expr {[$box xMax] / double($dbu) + $halo}]
    create_blockage -region [list $edge $south [expr {$edge + $strip}] $north] -soft
  } else {
    set edge [expr {[$box xMin] / double($dbu) - $halo}]
    create_blockage -region [list [expr {$edge - $strip}] $south $edge $north] -soft
  }
}
