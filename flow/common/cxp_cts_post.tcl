# ---------------------------------------------------------------------------
# cxp_cts_post.tcl  Insertion delay, macro taps and repair after CTS
# ---------------------------------------------------------------------------

source $::env(CXP_COMMON_DIR)/cxp_cells.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx4_ASAP7_75t_L
set macro_buffer BUFx12_ASAP7_75t_L
set target [expr {double($::env(CXP_CLOCK_INSERTION_PS))}]
set lead [expr {double($::env(CXP_MACRO_CLOCK_LEAD_PS))}]

set macro_names {}
foreach entry $::cxp_macro_clock_pins {
  lappend macro_names [lindex $entry 0]
}

# Slow-corner clock arrival at the flops: {mean min max count}
proc cxp_flop_arrivals {macro_names} {
  set values {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    lappend values $arrival
  }
  if {[llength $values] == 0} {
    utl::error FLW 21 "No clocked flop has an arrival."
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end] [llength $values]]
}

proc cxp_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ===========================================================================
# Gated branches
# ===========================================================================

# The tree builder balances the branches behind clock gates coarsely, up to
# 40 ps early. Delay buffers ahead of each early gate bring its flops to the
# latest branch, so that port registers stay near the mean.
proc cxp_gate_of {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  for {set depth 0} {$depth < 32 && $driver ne ""} {incr depth} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
  }
  return ""
}

proc cxp_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set gate_groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} continue
  dict lappend gate_groups [cxp_gate_of $pin] $pin
}

set latest 0.0
dict for {gate pins} $gate_groups {
  set latest [expr {max($latest, [cxp_mean $pins])}]
}

set delay_cell BUFx2_ASAP7_75t_L
set delay_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  dict for {gate pins} $gate_groups {
    if {$gate eq ""} continue
    set short [expr {$latest - [cxp_mean $pins]}]
    if {$short < 8.0} continue
    set count [expr {$pass == 0 ? max(1, int($short / 20.0)) : 1}]
    set clock_pin [get_pins $gate/CLK]
    set location [[sta::sta_to_db_inst [get_cells $gate]] getLocation]
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $clock_pin] \
        -load_pins $clock_pin -location $location -buffer_name cxp_gate_delay_$delay_count \
        -net_name cxp_gate_delay_net_$delay_count
      incr delay_count
      set changed 1
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}

set earliest $latest
dict for {gate pins} $gate_groups {
  set earliest [expr {min($earliest, [cxp_mean $pins])}]
}
utl::info FLW 29 [format "Gated branches: %d gates, %d delay buffers, branch means %.1f to %.1f ps." \
  [expr {[dict size $gate_groups] - 1}] $delay_count $earliest $latest]

# ===========================================================================
# Common insertion delay
# ===========================================================================

# Buffers go in series at the root, next to the clock pin, until the mean
# flop arrival reaches the target.
set clock_port [lindex [get_ports -quiet clk] 0]
set root_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                        [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]

set arrivals [cxp_flop_arrivals $macro_names]
utl::info FLW 22 [format "Tree as built: mean flop arrival %.1f ps (%.1f to %.1f, %d flops)." {*}$arrivals]

set padding 0
while {[lindex $arrivals 0] < $target - 4.0} {
  if {$padding >= 24} {
    utl::error FLW 23 "Insertion delay still short of $target ps after $padding buffers."
  }
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$root_net getName]] \
    -location $port_location -buffer_name cxp_clock_pad_$padding -net_name cxp_clock_pad_net_$padding
  incr padding
  estimate_parasitics -placement
  set arrivals [cxp_flop_arrivals $macro_names]
}
if {[lindex $arrivals 0] > $target + 15.0} {
  utl::warn FLW 24 [format "Mean flop arrival %.1f ps is over the %.0f ps target." [lindex $arrivals 0] $target]
}
utl::info FLW 25 [format "After %d root buffers: mean flop arrival %.1f ps (%.1f to %.1f)." \
  $padding {*}[lrange $arrivals 0 2]]
set flop_mean [lindex $arrivals 0]

# ===========================================================================
# Macro clock taps
# ===========================================================================

# Ungated tree nets, walked from the root through buffers only
set tree_nets {}
set frontier [list [$block findNet clk]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# Arrival and location of each tree net's driver
set tree_arrivals {}
foreach net $tree_nets {
  set arrival 0.0
  set driver_x [lindex $port_location 0]
  set driver_y [lindex $port_location 1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set driver_x [expr {[lindex [[$iterm getInst] getLocation] 0] / double($dbu)}]
      set driver_y [expr {[lindex [[$iterm getInst] getLocation] 1] / double($dbu)}]
    }
  }
  lappend tree_arrivals $net [list $arrival $driver_x $driver_y]
}

# Each macro gets its own buffer beside its clock pin, whose input is moved
# across the tree nets until the pin leads the flops by the set amount.
set buffer_master [[ord::get_db] findMaster $macro_buffer]
set index 0
foreach entry $::cxp_macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set name cxp_macro_clock_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block cxp_macro_clock_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $iterm connect $tap_net
  set input [$buffer findITerm A]
  set goal [expr {$flop_mean - $lead}]

  # Nets whose driver switches 10 to 160 ps before the goal, in 5 ps bins
  # with the driver nearest the pin in each. The first bin whose net does
  # not overshoot is kept, and delay buffers make up the rest.
  set bins [dict create]
  foreach {net driver} $tree_arrivals {
    lassign $driver arrival driver_x driver_y
    set margin [expr {$goal - $arrival}]
    if {$margin < 10.0 || $margin > 160.0} continue
    set distance [expr {abs($driver_x - $pin_x / double($dbu)) + abs($driver_y - $pin_y / double($dbu))}]
    set bin [expr {int($margin / 5.0)}]
    if {![dict exists $bins $bin] || $distance < [lindex [dict get $bins $bin] 1]} {
      dict set bins $bin [list $net $distance]
    }
  }
  if {[dict size $bins] == 0} {
    utl::error FLW 28 [format "No tree net switches 10 to 160 ps before %.1f ps." $goal]
  }
  set best_net ""
  set earliest_net ""
  set earliest 1e9
  foreach bin [lsort -integer [dict keys $bins]] {
    set net [lindex [dict get $bins $bin] 0]
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    $input disconnect
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_net $net
    }
    if {$arrival <= $goal + 5.0} {
      set best_net $net
      break
    }
  }
  if {$best_net eq ""} {
    utl::warn FLW 30 [format "%s/%s: every tree net overshoots %.1f ps, earliest %.1f ps." \
      $inst_name $pin_name $goal $earliest]
    set best_net $earliest_net
  }
  $input connect $best_net
  estimate_parasitics -placement
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  set pads 0
  while {$arrival < $goal - 5.0 && $pads < 6} {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [get_pins $name/A]] \
      -load_pins [get_pins $name/A] -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name cxp_macro_delay_${index}_$pads -net_name cxp_macro_delay_net_${index}_$pads
    incr pads
    estimate_parasitics -placement
    set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  }
  set best_arrival $arrival
  utl::info FLW 26 [format "%s/%s tapped from %s at %.1f ps (goal %.1f)." \
    $inst_name $pin_name [$best_net getName] $best_arrival $goal]
  incr index
}

detailed_placement
global_connect
estimate_parasitics -placement

# ===========================================================================
# Constraints with the tree, and repair
# ===========================================================================

set ::clock_tree_built 1
source $::env(CXP_SDC_FILE)
estimate_parasitics -placement

# No optimize_mirroring after repair: on the same input its result changed
# with the environment variables of the process, flipping cells that
# repair had just added.
repair_timing_helper
detailed_placement
global_connect
utl::info FLW 27 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# Reports
set arrivals [cxp_flop_arrivals $macro_names]
set report_path $::env(REPORTS_DIR)/4_clock.rpt
set report [open $report_path w]
puts $report [format "target insertion delay      %8.1f ps" $target]
puts $report [format "root buffers                %8d" $padding]
puts $report [format "flop arrival mean (SS)      %8.1f ps" [lindex $arrivals 0]]
puts $report [format "flop arrival min, max (SS)  %8.1f %8.1f ps" {*}[lrange $arrivals 1 2]]
puts $report [format "flops                       %8d" [lindex $arrivals 3]]
foreach entry $::cxp_macro_clock_pins {
  lassign $entry inst_name pin_name
  set pin [get_pins $inst_name/$pin_name]
  puts $report [format "macro %-32s %8.1f ps, lead %6.1f ps" $inst_name/$pin_name \
    [get_property $pin arrival_max_rise] [expr {[lindex $arrivals 0] - [get_property $pin arrival_max_rise]}]]
}
close $report

set report_path $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max > $report_path
report_worst_slack -min >> $report_path
report_tns >> $report_path
report_checks -path_delay max -group_path_count 10 -format end >> $report_path
report_checks -path_delay min -group_path_count 10 -format end >> $report_path
report_worst_slack -max
report_worst_slack -min
cxp_report_cells $::env(REPORTS_DIR)/4_cts_cells.rpt
