# ---------------------------------------------------------------------------
# flat_sta.tcl  Flat timing of the whole die, one mode and corner
# ---------------------------------------------------------------------------

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set out        $::env(FLAT_OUT)
set results    [open $out.result w]

proc record {key args} {
  puts $::results "$key [join $args { }]"
  flush $::results
}

record mode $mode
record corner $corner
record parasitics $parasitics

# ===========================================================================
# Libraries and netlists
# ===========================================================================

suppress_msg 1212 198
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The partitions' Liberty views stay unread, so that their instances link
# to the netlists below and the top is timed flat.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design cxp_top

set slices   [get_cells -filter "ref_name == cxp_slice" *]
set trackers [get_cells -filter "ref_name == cxp_tracker" *]
record slices {*}[lsort [lmap inst $slices {get_full_name $inst}]]
record trackers {*}[lsort [lmap inst $trackers {get_full_name $inst}]]
if {[llength $slices] != 4 || [llength $trackers] != 1} {
  error "linked [llength $slices] slices and [llength $trackers] trackers, expected 4 and 1"
}

# ===========================================================================
# Parasitics
# ===========================================================================

# One SPEF per level, read onto every copy of that level
if {$parasitics ne "none"} {
  read_spef $::env(FLAT_SPEF_cxp_top)
  foreach inst $slices {
    read_spef -path [get_full_name $inst] $::env(FLAT_SPEF_cxp_slice)
  }
  foreach inst $trackers {
    read_spef -path [get_full_name $inst] $::env(FLAT_SPEF_cxp_tracker)
  }
}

# Drivers with loads but no parasitics
set unannotated 0
if {$parasitics ne "none"} {
  report_parasitic_annotation -report_unannotated > $out.annotation.rpt
  set report [open $out.annotation.rpt]
  foreach line [split [read $report] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  }
  close $report
}
record unannotated_loaded_drivers $unannotated

# ===========================================================================
# Constraints
# ===========================================================================

# The SDC propagates the clock only once the tree is built.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
record clocks $::env(FLAT_CLOCKS)

# Untreed clock nets of a placed database, propagated only to try the script
if {$::env(FLAT_CLOCKS) eq "bare"} {
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Slack
# ===========================================================================

foreach {check side} {setup max hold min} {
  record ${check}_wns [format %.1f [worst_slack -$side]]
  record ${check}_tns [format %.1f [total_negative_slack -$side]]
  record ${check}_violations [sta::endpoint_violation_count $side]
}

# Worst endpoints anywhere, crossing or not
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    record ${check}_worst [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
}

# Register clock pins that no clock reaches are untimed, which the slack
# figures above do not show.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
record unclocked_registers $unclocked

# ===========================================================================
# Paths across partition boundaries
# ===========================================================================

# Crossings are named by the levels that a path leaves and enters
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_slice\d+|u_tracker)/} $name -> inst]} {
    return $inst
  }
  return [expr {[get_property $pin is_port] ? "port" : "top"}]
}

# Paths through each partition's data inputs, control inputs and outputs
# apart, so that scan_en and rst, which reach every flop, hide no other
# crossing. Each search keeps the worst path to each of up to 2000
# endpoints.
set control {^(rst|scan_en|test_mode)$}
set searches {}
foreach inst [concat $slices $trackers] {
  set data_in {}
  set control_in {}
  set data_out {}
  foreach pin [get_pins -of_objects $inst] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend data_out $pin
    } elseif {[regexp $control [get_property $pin name]]} {
      lappend control_in $pin
    } else {
      lappend data_in $pin
    }
  }
  lappend searches $data_in $control_in $data_out
}
set boundary [concat {*}$searches]
record boundary_pins [llength $boundary]

foreach {check side} {setup max hold min} {
  set worst [dict create]
  set failing [dict create]
  foreach pins $searches {
    if {![llength $pins]} {
      continue
    }
    foreach path [find_timing_paths -path_delay $side -through $pins \
                    -group_path_count 2000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end   [get_property $path endpoint]
      set slack [get_property $path slack]
      set pair  "[level_of $start]>[level_of $end]"
      set key   "$pair [get_full_name $end]"
      if {[dict exists $failing $key]} {
        continue
      }
      dict set failing $key [expr {$slack < 0}]
      if {![dict exists $worst $pair] || $slack < [lindex [dict get $worst $pair] 0]} {
        dict set worst $pair [list $slack [get_full_name $start] [get_full_name $end]]
      }
    }
  }
  set counts [dict create]
  dict for {key failed} $failing {
    dict incr counts [lindex $key 0] $failed
  }
  dict for {pair found} $worst {
    lassign $found slack start end
    record ${check}_crossing $pair [format %.1f $slack] [dict get $counts $pair] $start $end
  }
}

report_checks -path_delay max -through $boundary -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $out.setup_boundary.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $out.hold_boundary.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out.setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out.hold_end.rpt
check_setup -verbose > $out.check_setup.rpt

record done 1
close $results
