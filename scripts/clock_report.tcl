# ---------------------------------------------------------------------------
# clock_report.tcl  Clock insertion delay and skew of one scope
# ---------------------------------------------------------------------------

set scope      $::env(CLOCK_SCOPE)
set corner     $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set out        $::env(CLOCK_OUT)
set results    [open $out.result w]

proc record {key args} {
  puts $::results "$key [join $args { }]"
  flush $::results
}

record scope $scope
record corner $corner
record parasitics $parasitics
record clocks $::env(CLOCK_CLOCKS)

# ===========================================================================
# Libraries, netlists and parasitics
# ===========================================================================

suppress_msg 1212 198
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
set design [expr {$scope eq "flat" ? "cxp_top" : $scope}]
link_design $design

set partitions [get_cells -filter "ref_name == cxp_slice || ref_name == cxp_tracker" *]
if {$parasitics ne "none"} {
  read_spef $::env(CLOCK_SPEF_$design)
  if {$scope eq "flat"} {
    foreach inst $partitions {
      read_spef -path [get_full_name $inst] $::env(CLOCK_SPEF_[get_property $inst ref_name])
    }
  }
}

if {$::env(CLOCK_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLOCK_SDC)
record period [get_property [lindex [all_clocks] 0] period]

# A placed database has no tree. Propagating its clock anyway times the bare
# clock nets, which only serves to try this script.
if {$::env(CLOCK_CLOCKS) eq "bare"} {
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Arrivals
# ===========================================================================

# Latest arrival of the rising edge, derates included
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  return $times
}

proc group {name pins} {
  set times [arrivals $pins]
  set count [llength $times]
  if {$count == 0} {
    record group $name 0 - - -
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  record group $name $count [format %.1f [tcl::mathfunc::min {*}$times]] \
    [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$times]]
}

proc deviation {name pins reference} {
  set times [arrivals $pins]
  if {![llength $times]} {
    record deviation $name - -
    return
  }
  set worst 0.0
  foreach time $times {
    if {abs($time - $reference) > abs($worst)} {
      set worst [expr {$time - $reference}]
    }
  }
  record deviation $name [llength $times] [format %.1f $worst]
}

proc mean_of {pins} {
  set times [arrivals $pins]
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock pins of macros and hardened partitions
proc macro_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Registers that load from or drive a data pin of the boundary. Clock,
# reset and scan enable reach every register and are left out.
proc port_registers {inputs outputs} {
  set control {^(clk|rst|rst_n|scan_en|test_mode)$}
  set data_in  [lmap pin $inputs {expr {[regexp $control [get_property $pin name]] ? [continue] : $pin}}]
  set data_out [lmap pin $outputs {expr {[regexp $control [get_property $pin name]] ? [continue] : $pin}}]
  set clock_pins {}
  if {[llength $data_in]} {
    foreach pin [get_fanout -from $data_in -endpoints_only -flat] {
      set inst [get_cells -of_objects $pin]
      lappend clock_pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock"]
    }
  }
  if {[llength $data_out]} {
    foreach pin [get_fanin -to $data_out -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return [lsort -unique $clock_pins]
}

# ===========================================================================
# Groups
# ===========================================================================

set registers [all_registers -edge_triggered -clock_pins]
set macro_cells [get_cells -hierarchical -filter "is_memory || ref_name == cxp_slice || ref_name == cxp_tracker" *]

if {$scope ne "flat"} {
  group registers $registers
  group [expr {$scope eq "cxp_top" ? "partition_clock_pins" : "macros"}] [macro_clock_pins $macro_cells]
  if {$scope ne "cxp_top"} {
    group port_registers [port_registers [get_ports -filter "direction == input" *] \
                                         [get_ports -filter "direction == output" *]]
  }
} else {
  set own {}
  foreach pin $registers {
    if {![regexp {^(u_slice\d+|u_tracker)/} [get_full_name $pin]]} {
      lappend own $pin
    }
  }
  group top.registers $own
  set top_mean [mean_of $own]

  foreach inst $partitions {
    set name [get_full_name $inst]
    set inside {}
    foreach pin $registers {
      if {[string first "$name/" [get_full_name $pin]] == 0} {
        lappend inside $pin
      }
    }
    group $name.registers $inside
    set memories {}
    foreach cell $macro_cells {
      if {[string first "$name/" [get_full_name $cell]] == 0} {
        lappend memories $cell
      }
    }
    group $name.macros [macro_clock_pins $memories]
    set ports [port_registers [get_pins -quiet -of_objects $inst -filter "direction == input"] \
                              [get_pins -quiet -of_objects $inst -filter "direction == output"]]
    set ports [lmap pin $ports {expr {[string first "$name/" [get_full_name $pin]] == 0 ? $pin : [continue]}}]
    group $name.port_registers $ports
    if {$top_mean ne ""} {
      deviation $name.port_registers $ports $top_mean
    }
  }
}

record done 1
close $results
