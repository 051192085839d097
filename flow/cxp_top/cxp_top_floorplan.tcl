# ---------------------------------------------------------------------------
# cxp_top_floorplan.tcl  Partition placement, spine and keep-out
# ---------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc cut_rows_at {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2]
        || [$box xMax] <= [dbu $x1] || [$box xMin] >= [dbu $x2]} {
      continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set orient     [$row getOrient]
    set name       [$row getName]
    set west_sites [expr {([dbu $x1] - $row_x) / $site_width}]
    set east_x     [expr {$row_x + int(ceil(double([dbu $x2] - $row_x) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

set die         [$block getDieArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set row_height  0.27

# ---------------------------------------------------------------------------
# Partition masters
# ---------------------------------------------------------------------------

set slice_master   [$db findMaster cxp_slice]
set tracker_master [$db findMaster cxp_tracker]
if {$slice_master eq "NULL" || $tracker_master eq "NULL"} {
  error "cxp_top_floorplan: partition abstracts cxp_slice and cxp_tracker are not loaded"
}

set slice_width    [microns [$slice_master getWidth]]
set slice_height   [microns [$slice_master getHeight]]
set tracker_width  [microns [$tracker_master getWidth]]
set tracker_height [microns [$tracker_master getHeight]]

set slices  {}
set tracker ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cxp_slice   { lappend slices $inst }
    cxp_tracker { set tracker $inst }
  }
}
if {[llength $slices] != 4 || $tracker eq ""} {
  error "cxp_top_floorplan: expected 4 cxp_slice and 1 cxp_tracker, found [llength $slices] and [llength $tracker]"
}

# ---------------------------------------------------------------------------
# Columns and rows
# ---------------------------------------------------------------------------

# West to east: west strip, slice column 1, 6 um channel, slice column 2,
# tracker channel, tracker. The keep-out's west edge must clear slice column 2,
# so the strip east of the tracker holds the link port buffers.
set west_strip    16.0
set column_gap    6.0
set tracker_gap   10.8
set keepout_size  40.0
set keepout_gap   1.08
set spine_width   11.88

set column_x(0)  $west_strip
set column_x(1)  [expr {$west_strip + $slice_width + $column_gap}]
set tracker_x    [expr {$column_x(1) + $slice_width + $tracker_gap}]
set keepout_x    [expr {$die_width - $keepout_size}]
if {$keepout_x < $column_x(1) + $slice_width || $tracker_x + $tracker_width > $die_width} {
  error "cxp_top_floorplan: die width $die_width does not fit the partitions beside the keep-out"
}

# Rows are centred on the die, with the south row on a double-row boundary
# so that the mirrored slices keep the rail order of the top's rows.
set stack_height [expr {2 * $slice_height + $spine_width}]
set south_y      [expr {floor(($die_height - $stack_height) / (4 * $row_height) + 1e-6) * 2 * $row_height}]
set north_y      [expr {$south_y + $slice_height + $spine_width}]
set spine_low    [expr {$south_y + $slice_height}]
set spine_high   $north_y
if {$south_y < 0 || $north_y + $slice_height > $die_height} {
  error "cxp_top_floorplan: die height $die_height does not hold two slice rows and the spine"
}

set keepout_y    [expr {$die_height - $keepout_size}]
set tracker_top  [expr {$keepout_y - $keepout_gap}]
set tracker_y    [expr {$tracker_top - $tracker_height}]
if {$tracker_y > $spine_low || $tracker_top < $spine_high} {
  error "cxp_top_floorplan: tracker from $tracker_y to $tracker_top does not span the spine"
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# The slice master has its pins on its south edge. North slices stay R0 and
# south slices are mirrored (MX), so every slice's pins face the spine.
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 2}]
  if {$index < 2} {
    set y           $north_y
    set orientation R0
  } else {
    set y           $south_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $y] \
    -orientation $orientation
}

place_macro -macro_name [$tracker getName] -location [list $tracker_x $tracker_y] \
  -orientation R0

foreach inst [concat $slices [list $tracker]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "cxp_top_floorplan: %-10s %-11s %s  (%.3f %.3f) to (%.3f %.3f)" \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ---------------------------------------------------------------------------
# PLL keep-out
# ---------------------------------------------------------------------------

# No cell and no top-level wire may enter the PLL's corner, so it gets a hard
# placement blockage and an obstruction on every routing layer.
set keepout_box [list [dbu $keepout_x] [dbu $keepout_y] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout_box

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# The tapcell step cuts rows at macros only, so rows are cut here wherever
# no top cell may stand. Otherwise taps and end caps land there.
cut_rows_at $keepout_x $keepout_y $die_width $die_height

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# The top's own logic stands in the west strip, the spine and the southeast
# corner. The 6 um channel between the slice columns and the margins above and
# below the slices get no rows at all.
set column_channel_x1 [expr {$column_x(0) + $slice_width}]
set column_channel_x2 $column_x(1)
cut_rows_at $column_channel_x1 $spine_high $column_channel_x2 $die_height
cut_rows_at $column_channel_x1 0.0 $column_channel_x2 $spine_low
cut_rows_at $column_x(0) [expr {$north_y + $slice_height}] $tracker_x $die_height
cut_rows_at $column_x(0) 0.0 [expr {$column_x(1) + $slice_width}] $south_y

# The tracker channel keeps its rows for clock and repair buffers along the
# slice to tracker wires, but the placer leaves it empty.
set tracker_channel_x1 [expr {$column_x(1) + $slice_width}]
foreach channel [list \
  [list $tracker_channel_x1 $spine_high $tracker_x $die_height] \
  [list $tracker_channel_x1 $tracker_y $tracker_x $spine_low] \
  [list $tracker_x $tracker_top $keepout_x $die_height] \
  [list $keepout_x $tracker_top $die_width $keepout_y]] {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Forward pin windows
# ---------------------------------------------------------------------------

# The forward pins of the north and south slice of a column face each other
# across the spine, where the spine buses also pass. With top cells on the
# same rows, global route overflowed there on M2 and M4, so global placement
# keeps out of the span of those pins. The blockage is soft, so that repair
# and clock buffers may still be legalised into it. A partial blockage (10%)
# kept the placer out as well, but the legaliser then took its rows as
# blocked and failed on the taps there (DPL-0004).
foreach column {0 1} {
  set west ""
  set east ""
  foreach inst $slices {
    regexp {(\d+)$} [$inst getName] -> index
    if {$index % 2 != $column} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^fwd_(kind|addr|inv|txn|src|eb_valid|eb_index)} [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      if {$west eq "" || [$box xMin] < $west} { set west [$box xMin] }
      if {$east eq "" || [$box xMax] > $east} { set east [$box xMax] }
    }
  }
  if {$west eq ""} {
    error "cxp_top_floorplan: no forward pins in slice column $column"
  }
  set blockage [odb::dbBlockage_create $block $west [dbu $spine_low] $east [dbu $spine_high]]
  $blockage setSoft
  puts [format "cxp_top_floorplan: forward pin window %.3f to %.3f um" [microns $west] [microns $east]]
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

puts [format "cxp_top_floorplan: die %.3f x %.3f, spine %.3f to %.3f, column channel %.3f, tracker channel %.3f" \
  $die_width $die_height $spine_low $spine_high \
  [expr {$column_x(1) - $column_x(0) - $slice_width}] [expr {$tracker_x - $column_x(1) - $slice_width}]]
puts [format "cxp_top_floorplan: keep-out (%.3f %.3f) to (%.3f %.3f)" \
  $keepout_x $keepout_y $die_width $die_height]
