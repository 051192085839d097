# ---------------------------------------------------------------------------
# cxp_top_groute.tcl  Global route and spine usage per layer
# ---------------------------------------------------------------------------

set results $::env(TOP_RESULTS)
read_db $results/3_place.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Layers and adjustment as in the platform's own global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $results/5_1_grt_spine_congestion.rpt \
  -allow_congestion -verbose
write_db $results/5_1_grt_spine.odb

# ---------------------------------------------------------------------------
# Spine outline
# ---------------------------------------------------------------------------

set spine_low   ""
set spine_high  ""
set column_west ""
set column_east ""
set channel_mid ""
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cxp_slice"} {
    lappend slices $inst
  }
}
set lowest [tcl::mathfunc::min {*}[lmap inst $slices {expr {[[$inst getBBox] yMin]}}]]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMin] == $lowest} {
    if {$spine_low eq "" || [$box yMax] > $spine_low} { set spine_low [$box yMax] }
  } else {
    if {$spine_high eq "" || [$box yMin] < $spine_high} { set spine_high [$box yMin] }
  }
  if {$column_west eq "" || [$box xMin] < $column_west} { set column_west [$box xMin] }
  if {$column_east eq "" || [$box xMax] > $column_east} { set column_east [$box xMax] }
}
set west_edges [lsort -integer -unique [lmap inst $slices {expr {[[$inst getBBox] xMin]}}]]
set east_edges [lsort -integer -unique [lmap inst $slices {expr {[[$inst getBBox] xMax]}}]]
set channel_mid [expr {([lindex $east_edges 0] + [lindex $west_edges 1]) / 2}]

set cuts [list west $column_west middle $channel_mid east $column_east]
puts [format "spine: %.3f to %.3f um, cuts at x = %.3f, %.3f, %.3f um" \
  [ord::dbu_to_microns $spine_low] [ord::dbu_to_microns $spine_high] \
  [ord::dbu_to_microns $column_west] [ord::dbu_to_microns $channel_mid] \
  [ord::dbu_to_microns $column_east]]

# ---------------------------------------------------------------------------
# Nets across each cut
# ---------------------------------------------------------------------------

# A net counts once per layer when one of its guides on that layer spans the
# cut inside the spine. A guide is a run of global-route cells, so a net that
# only changes layer in the cell that holds the cut also counts.
foreach {cut x} $cuts {
  foreach layer {M2 M4 M6} {
    set crossing($cut,$layer) 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {cut x} $cuts {
    set seen {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {M2 M4 M6} || $layer in $seen} {
        continue
      }
      set box [$guide getBox]
      if {[$box xMin] < $x && [$box xMax] > $x
          && [$box yMin] < $spine_high && [$box yMax] > $spine_low} {
        lappend seen $layer
        incr crossing($cut,$layer)
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $results/5_1_grt_spine.rpt w]
puts $report [format "%-7s %-5s %7s %7s %7s" cut layer tracks nets usage]
foreach {cut x} $cuts {
  set total_tracks 0
  set total_nets   0
  foreach layer {M2 M4 M6} {
    set grid   [$block findTrackGrid [$tech findLayer $layer]]
    set tracks 0
    foreach y [$grid getGridY] {
      if {$y > $spine_low && $y < $spine_high} {
        incr tracks
      }
    }
    set nets $crossing($cut,$layer)
    incr total_tracks $tracks
    incr total_nets $nets
    puts $report [format "%-7s %-5s %7d %7d %6.1f%%" $cut $layer $tracks $nets \
      [expr {100.0 * $nets / max($tracks, 1)}]]
  }
  puts $report [format "%-7s %-5s %7d %7d %6.1f%%" $cut total $total_tracks $total_nets \
    [expr {100.0 * $total_nets / max($total_tracks, 1)}]]
}
close $report

set report [open $results/5_1_grt_spine.rpt r]
puts [read $report]
close $report
