# ---------------------------------------------------------------------------
# cxp_cells.tcl  Cell count, threshold mix and utilization report
# ---------------------------------------------------------------------------

# Write the figures of the loaded block to path and to the log. Taps count
# toward utilization, as sign-off counts them.
proc cxp_report_cells {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set counts [dict create cells 0 taps 0 macros 0 flops 0 scan_flops 0 clock_gates 0 buffers 0]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set vt_counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      dict set areas taps [expr {[dict get $areas taps] + $area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr vt_counts $vt
    }
    if {[string match SDFH* $name]} {
      dict incr counts scan_flops
      dict incr counts flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
  }

  set cells [dict get $counts cells]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set lines {}
  lappend lines [format "%-22s %10d" "instances" [expr {$cells + [dict get $counts taps] + [dict get $counts macros]}]]
  lappend lines [format "%-22s %10d" "standard cells" $cells]
  foreach key {flops scan_flops clock_gates buffers taps macros} {
    lappend lines [format "%-22s %10d" [string map {_ " "} $key] [dict get $counts $key]]
  }
  foreach vt {L R SL} {
    set share [expr {$cells ? 100.0 * [dict get $vt_counts $vt] / $cells : 0.0}]
    lappend lines [format "%-22s %10d %8.1f %%" "${vt}VT cells" [dict get $vt_counts $vt] $share]
  }
  lappend lines [format "%-22s %10.1f um2" "standard cell area" [dict get $areas cells]]
  lappend lines [format "%-22s %10.1f um2" "tap area" [dict get $areas taps]]
  lappend lines [format "%-22s %10.1f um2" "macro area" [dict get $areas macros]]
  if {$core_area > 0} {
    lappend lines [format "%-22s %10.1f um2" "core area" $core_area]
    lappend lines [format "%-22s %10.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
  }

  set report [open $path w]
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report
}
