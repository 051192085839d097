# ---------------------------------------------------------------------------
# clock_timing.tcl  Clock arrivals at SS, estimated or extracted
# ---------------------------------------------------------------------------

# Needs the flow's environment, so it runs through run_timing.sh.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE).sdc
set ::clock_tree_built 1
source $::env(CXP_SDC_FILE)
source $::env(CXP_TOP_DIR)/cxp_top_clock_report.tcl

set out $::env(CLOCK_OUT)
switch $::env(CLOCK_PARASITICS) {
  estimate {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $out.spef
  }
  model {
    # A model that runs its own estimate leaves no SPEF behind
    source $::env(CLOCK_MODEL)
    cxp_top_clock_model
    if {![string match *estimate_parasitics* [info body cxp_top_clock_model]]} {
      estimate_parasitics -placement -spef_file $out.spef
    }
    if {[llength [info procs cxp_top_clock_nets]]} {
      cxp_top_clock_nets
    }
  }
  spef {
    lassign $::env(CLOCK_SPEF) slow fast
    read_spef -corner WC $slow
    read_spef -corner BC $fast
  }
  default {
    error "CLOCK_PARASITICS must be estimate, model or spef"
  }
}

proc register_master {name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]
}

proc pin_value {pin property} {
  if {$pin eq ""} { return "-" }
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "-" }
  return [format %.2f $value]
}

# ===========================================================================
# Clock nets and their pins
# ===========================================================================

set block [ord::get_db_block]
set pins_out [open $out.pins w]
puts $pins_out [join {net depth driver driver_cell load load_cell driver_arrival load_arrival load_slew} "\t"]
close [open $out.netcap w]

set frontier [list [get_nets clk]]
set seen [dict create]
set depth 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set driver ""
    set driver_name clk
    set driver_cell port
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        set driver_name [get_full_name $pin]
        set driver_cell [get_property [get_cells -of_objects $pin] ref_name]
      } elseif {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      puts $pins_out [join [list $name $depth $driver_name $driver_cell \
        [get_full_name $load] $master [pin_value $driver arrival_max_rise] \
        [pin_value $load arrival_max_rise] [pin_value $load slew_max_rise]] "\t"]
      set db_master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$db_master isBlock] || [register_master $master]} continue
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne "" && $output_net ne "NULL"} { lappend next $output_net }
      }
    }
    set netcap [open $out.netcap a]
    puts $netcap "=== $name"
    close $netcap
    if {[catch {report_net -digits 4 $name >> $out.netcap} message]} {
      utl::warn FLW 92 "report_net $name: $message"
    }
  }
  set frontier $next
  incr depth
}
close $pins_out

# ===========================================================================
# Taps and register means
# ===========================================================================

set taps_out [open $out.taps w]
puts $taps_out [join {tap input output chain_end mean low high registers} "\t"]
set groups [cxp_top_register_groups]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_tap_[a-z0-9_]+$} $name]} continue
  set output [get_pins $name/Y]
  set chain_end $output
  # Follow a chain of single-load delay buffers behind the tap
  for {set step 0} {$step < 40} {incr step} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $chain_end] -filter "direction==input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects [lindex $loads 0]]
    if {![string match *_delay_* [get_full_name $cell]]} break
    set chain_end [get_pins [get_full_name $cell]/Y]
  }
  set net_name ${name}_net
  set mean "-"
  set low "-"
  set high "-"
  set count 0
  if {[dict exists $groups $net_name]} {
    set arrivals {}
    foreach pin [dict get $groups $net_name] {
      set arrival [cxp_pin_arrival $pin]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    lassign [cxp_statistics $arrivals] mean low high count
    set mean [format %.2f $mean]
    set low [format %.2f $low]
    set high [format %.2f $high]
  } else {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $chain_end] -filter "direction==input"] {
      set mean [pin_value $pin arrival_max_rise]
      set count 1
    }
  }
  puts $taps_out [join [list $name [pin_value [get_pins $name/A] arrival_max_rise] \
    [pin_value $output arrival_max_rise] [pin_value $chain_end arrival_max_rise] \
    $mean $low $high $count] "\t"]
}
close $taps_out

# Register arrivals, one line a register of the top
set registers_out [open $out.registers w]
dict for {tap pins} $groups {
  foreach pin $pins {
    set arrival [cxp_pin_arrival $pin]
    puts $registers_out [join [list [get_full_name $pin] $tap \
      [get_full_name [get_nets -of_objects $pin]] [expr {$arrival eq "" ? "-" : [format %.2f $arrival]}]] "\t"]
  }
}
close $registers_out
utl::info FLW 91 "Clock timing: [dict size $seen] clock nets written to $out.pins."
