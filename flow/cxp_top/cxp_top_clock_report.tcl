# ---------------------------------------------------------------------------
# cxp_top_clock_report.tcl  Insertion delay and skew of the top database
# ---------------------------------------------------------------------------

# Sourced by the flow, it only defines the procedures. Run alone, it loads
# one corner (CLOCK_REPORT_CORNER: slow, typical or fast) of CLOCK_REPORT_ODB
# with CLOCK_REPORT_SPEF if that is given, and writes CLOCK_REPORT_OUT.

# View latency of a partition: the max_clock_tree_path rise value of the
# clock pin in the given Liberty file.
proc cxp_view_latency {lib_path} {
  set channel [open $lib_path r]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "cxp_view_latency: no clock pin in $lib_path"
  }
  set text [string range $text $start end]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
    error "cxp_view_latency: no max_clock_tree_path on the clock pin in $lib_path"
  }
  return $value
}

proc cxp_pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

# Clock pins of the top's own registers, grouped by the tap that feeds them:
# a dict from tap name to pins.
proc cxp_top_register_groups {} {
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set tap other
    set net [$iterm getNet]
    for {set depth 0} {$depth < 96 && $net ne "NULL"} {incr depth} {
      if {[regexp {^clk_tap_top_[a-z_]+_net$} [$net getName]]} {
        set tap [$net getName]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    dict lappend groups $tap $pin
  }
  return $groups
}

proc cxp_statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [expr {$sum / max(1, [llength $values])}] [lindex $sorted 0] [lindex $sorted end] \
    [llength $values]]
}

# Partition clock pins: list of {pin arrival latency}
proc cxp_partition_clock_pins {latencies} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    lappend result [list [get_full_name $pin] [cxp_pin_arrival $pin] \
      [dict get $latencies [[$inst getMaster] getName]]]
  }
  return $result
}

proc cxp_top_clock_report {path latencies} {
  set report [open $path w]
  puts $report [format "%-28s %8s %8s %8s %8s %6s" group mean min max skew pins]
  set means {}
  dict for {tap pins} [cxp_top_register_groups] {
    set arrivals {}
    foreach pin $pins {
      set arrival [cxp_pin_arrival $pin]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {[llength $arrivals] == 0} {
      puts $report [format "%-28s no arrival" $tap]
      continue
    }
    lassign [cxp_statistics $arrivals] mean low high count
    lappend means $mean
    puts $report [format "%-28s %8.1f %8.1f %8.1f %8.1f %6d" $tap $mean $low $high \
      [expr {$high - $low}] $count]
  }
  set all {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [cxp_pin_arrival $pin]
    if {$arrival ne ""} { lappend all $arrival }
  }
  lassign [cxp_statistics $all] top_mean low high count
  puts $report [format "%-28s %8.1f %8.1f %8.1f %8.1f %6d" "top registers" $top_mean $low $high \
    [expr {$high - $low}] $count]
  puts $report ""
  puts $report [format "%-28s %8s %8s %8s %8s" "partition pin" arrival latency inside "to top"]
  foreach entry [cxp_partition_clock_pins $latencies] {
    lassign $entry pin arrival latency
    if {$arrival eq ""} {
      puts $report [format "%-28s no arrival" $pin]
      continue
    }
    set inside [expr {$arrival + $latency}]
    puts $report [format "%-28s %8.1f %8.1f %8.1f %+8.1f" $pin $arrival $latency $inside \
      [expr {$inside - $top_mean}]]
  }
  close $report
  set report [open $path r]
  puts [read $report]
  close $report
}

# ===========================================================================
# Run alone
# ===========================================================================

if {[info exists ::env(CLOCK_REPORT_ODB)]} {
  set corner $::env(CLOCK_REPORT_CORNER)
  foreach lib $::env(CLOCK_REPORT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_REPORT_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_REPORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set latencies [dict create]
  foreach design {cxp_slice cxp_tracker} {
    dict set latencies $design [cxp_view_latency $::env(CLOCK_REPORT_VIEWS)/${design}_${corner}.lib]
  }
  cxp_top_clock_report $::env(CLOCK_REPORT_OUT) $latencies
}
