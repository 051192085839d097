# ---------------------------------------------------------------------------
# cxp_top_legalize.tcl  Cells off the partitions before legalization
# ---------------------------------------------------------------------------

# Repair places repeaters along a net's route, over the partitions too, and
# legalization then pushed them up to 16.5 um into the spine (33 um after
# the setup repair of placement, 95 um after the repair at global route).
# Before every detailed_placement of the session, each cell over a
# partition and its halo is set just outside it, on the nearest side that
# has rows, so that legalization only finds it a site. The narrow channels
# between the slice columns have no rows.

proc cxp_on_rows {rows x y width} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

proc cxp_lift_off_partitions {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $::env(CXP_PARTITION_HALO) halo_x halo_y
  set halo_x [expr {int($halo_x * $dbu)}]
  set halo_y [expr {int($halo_y * $dbu)}]

  set partitions {}
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    } elseif {![$inst isFixed]} {
      lappend cells $inst
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set site   [[lindex [$block getRows] 0] getSite]
  set gap_x  [$site getWidth]
  set gap_y  [$site getHeight]

  set lifted   0
  set farthest 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach partition $partitions {
      lassign $partition x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set x [$box xMin]
      set y [$box yMin]
      set moves {}
      foreach {new_x new_y} [list [expr {$x0 - $width - $gap_x}] $y [expr {$x1 + $gap_x}] $y \
                               $x [expr {$y0 - $height - $gap_y}] $x [expr {$y1 + $gap_y}]] {
        lappend moves [list [expr {abs($new_x - $x) + abs($new_y - $y)}] $new_x $new_y]
      }
      set moves [lsort -integer -index 0 $moves]
      set move [lindex $moves 0]
      foreach candidate $moves {
        if {[cxp_on_rows $rows {*}[lrange $candidate 1 2] $width]} {
          set move $candidate
          break
        }
      }
      lassign $move distance new_x new_y
      $inst setLocation $new_x $new_y
      incr lifted
      set farthest [expr {max($farthest, $distance / double($dbu))}]
      break
    }
  }
  utl::info FLW 74 [format "Cells set off the partitions before legalization: %d, the farthest %.1f um." \
    $lifted $farthest]
}

# Every legalization of the session
if {[info commands ::cxp_detailed_placement] eq ""} {
  rename ::detailed_placement ::cxp_detailed_placement
  proc ::detailed_placement {args} {
    cxp_lift_off_partitions
    ::cxp_detailed_placement {*}$args
  }
}
