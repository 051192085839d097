# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its partitions' netlists
# ---------------------------------------------------------------------------

# The partitions' Liberty views carry the latest clock-to-output of each
# output at every corner, because write_timing_model keeps one arc per pin.
# Hold from a partition into the top is therefore judged here, flat, and the
# results take the format of stage_timing.tcl so that hold_fix.tcl can mend
# the top's own endpoints. An endpoint inside a partition is written as
# partition_hold, and with ECO_FLAT_ENTRY=1, when its path comes from the
# top, also as hold at the partition's input pin where it enters, which the
# top can delay (the closing stage's sessions).
# At the slow corner setup misses are written the same way, for the Vt swaps
# of setup_swaps.tcl: a flat session takes its port budgets from the mean of
# every register of the die, partitions included, which the top's own
# sessions do not see.
set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)

foreach lib $::env(ECO_FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(ECO_FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design cxp_top

# Parasitics of each level, one SPEF onto every copy
set partitions {}
foreach {level spef} $::env(ECO_FLAT_SPEFS) {
  if {$level eq "cxp_top"} {
    read_spef $spef
    continue
  }
  set copies [get_cells -filter "ref_name == $level" *]
  if {[llength $copies] == 0} {
    error "no copy of $level in the linked top"
  }
  foreach inst $copies {
    read_spef -path [get_full_name $inst] $spef
    lappend partitions [get_full_name $inst]
  }
}
if {[llength $partitions] != 5} {
  error "linked [llength $partitions] partitions, expected 5"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(ECO_SDC)

# ===========================================================================
# Results
# ===========================================================================

proc inside_partition {name} {
  return [regexp {^(u_slice\d+|u_tracker)/} $name]
}

set margin [expr {double($::env(ECO_HOLD_MARGIN))}]
set out [open $::env(ECO_TIMING_OUT) w]
puts $out [list mode $mode corner $corner]
puts $out [list worst_setup [format %.2f [sta::worst_slack -max]]]
puts $out [list worst_hold [format %.2f [sta::worst_slack -min]]]

# The partition's input pin where a path from the top enters the partition
# of its endpoint, or "" for a path that does not come from the top. The
# path's pins run from the endpoint back to the startpoint and then on
# through the launch clock, which is not walked.
proc entry_pin {path} {
  if {!([info exists ::env(ECO_FLAT_ENTRY)] && $::env(ECO_FLAT_ENTRY))} {
    return ""
  }
  set start [get_full_name [get_property $path startpoint]]
  set inner ""
  foreach pin [[$path path] pins] {
    set name [get_full_name $pin]
    if {[inside_partition $name]} {
      if {$name eq $start} {
        return ""
      }
      set inner $name
      continue
    }
    if {$inner eq ""} {
      return ""
    }
    regexp {^([^/]+)/} $inner -> partition
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[$other is_hierarchical] && [string match "$partition/*" [get_full_name $other]]} {
        return [get_full_name $other]
      }
    }
    return ""
  }
  return ""
}

# Where the path starts, in the top's own terms: "from" and the startpoint
# (a port or a register's clock pin of the top), or "through" and the
# partition's output pin where a path that starts inside a partition leaves
# it. The pins run from the endpoint back to the startpoint; the first pin
# inside a partition after the top's own pins is where the path left it.
proc top_start {path} {
  set start [get_full_name [get_property $path startpoint]]
  if {![inside_partition $start]} {
    return [list from $start]
  }
  set outer ""
  foreach pin [[$path path] pins] {
    set name [get_full_name $pin]
    if {![inside_partition $name]} {
      set outer $pin
      continue
    }
    if {$outer eq ""} continue
    regexp {^([^/]+)/} $name -> partition
    foreach other [get_pins -of_objects [get_nets -of_objects $outer]] {
      if {[$other is_hierarchical] && [string match "$partition/*" [get_full_name $other]]} {
        return [list through [get_full_name $other]]
      }
    }
    error "no output pin of $partition on the path from $start"
  }
  error "no pin of the top on the path from $start"
}

# Setup is listed only where it fails: the view-based sessions judge it at
# the slow corner, and this session adds the misses that only flat timing
# shows, each with where its path starts (top_start), so that the swaps
# follow this path and not the worst one to the endpoint.
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0] {
  set name  [get_full_name [get_property $path endpoint]]
  set slack [format %.2f [get_property $path slack]]
  if {[inside_partition $name]} {
    puts $out [list partition_setup $name $slack]
    set name [entry_pin $path]
    if {$name eq ""} continue
  }
  puts $out [list setup $name $slack {*}[top_start $path]]
}

# With ECO_FLAT_FROM=partitions only the paths that start inside a
# partition are listed, for a flow step whose own repair times the rest.
set from {}
if {[info exists ::env(ECO_FLAT_FROM)] && $::env(ECO_FLAT_FROM) eq "partitions"} {
  set starts {}
  foreach pin [all_registers -clock_pins] {
    if {[inside_partition [get_full_name $pin]]} { lappend starts $pin }
  }
  if {[llength $starts] == 0} {
    error "no register clock pin inside a partition"
  }
  set from [list -from $starts]
}

set inside 0
foreach path [find_timing_paths -path_delay min {*}$from -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
  set pin   [get_property $path endpoint]
  set name  [get_full_name $pin]
  set slack [format %.2f [get_property $path slack]]
  if {[inside_partition $name]} {
    puts $out [list partition_hold $name $slack]
    incr inside
    set entry [entry_pin $path]
    if {$entry ne ""} {
      puts $out [list hold $entry $slack 0]
    }
  } else {
    puts $out [list hold $name $slack [get_property $pin is_port]]
  }
}
puts $out [list end]
close $out

puts [format "ECO flat timing %s %s: setup %.1f ps, hold %.1f ps, %d endpoints inside partitions under the margin" \
  $mode $corner [sta::worst_slack -max] [sta::worst_slack -min] $inside]
