# ---------------------------------------------------------------------------
# cxp_top_cts_post.tcl  Trunk balance to the partitions, then repair
# ---------------------------------------------------------------------------

source $::env(CXP_COMMON_DIR)/cxp_cells.tcl
source $::env(CXP_TOP_DIR)/cxp_top_clock_report.tcl
source $::env(CXP_TOP_DIR)/cxp_top_clock_model.tcl

set_dont_use $::env(DONT_USE_CELLS)

# The port budgets count from the tree's mean arrival, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(CXP_SDC_FILE)
cxp_top_clock_model

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Leaf drivers
# ===========================================================================

# The tree builder bounds each leaf cluster but leaves its driver, with the
# clkload dummies, where the branch from the tap put it, up to 100 um from
# the registers (68.3 ps clock pin slew at TT). Such a driver is placed at
# its registers' centroid here, ahead of every step that reads arrivals,
# because a driver moved after routing shifts launch times that hold repair
# has already used.
proc cxp_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc cxp_place_at {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {int($x - ([$box xMax] - [$box xMin]) / 2.0)}] \
    [expr {int($y - ([$box yMax] - [$box yMin]) / 2.0)}]
  $inst setPlacementStatus PLACED
}

set leaf_limit    30.0
set leaf_nets     0
set leaf_moves    0
set leaf_farthest 0.0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
  set driver NULL
  set sinks {}
  set dummies {}
  set other 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      set other 1
    }
  }
  if {$driver eq "NULL" || $other || [llength $sinks] == 0 || [$driver isFixed]} continue
  incr leaf_nets
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [cxp_center $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  lassign [cxp_center $driver] x y
  set distance [expr {(abs($x - $center_x) + abs($y - $center_y)) / $dbu}]
  if {$distance <= $leaf_limit} continue
  cxp_place_at $driver $center_x $center_y
  set offset [expr {[[$driver getBBox] xMax] - [[$driver getBBox] xMin]}]
  foreach dummy $dummies {
    cxp_place_at $dummy [expr {$center_x + $offset}] $center_y
  }
  incr leaf_moves
  set leaf_farthest [expr {max($leaf_farthest, $distance)}]
}
detailed_placement
cxp_top_clock_model
utl::info FLW 71 [format "Leaf drivers: %d of %d moved to their registers, the farthest %.1f um away." \
  $leaf_moves $leaf_nets $leaf_farthest]

# ===========================================================================
# Partition insertion delay
# ===========================================================================

set delay_cell BUFx4_ASAP7_75t_L

# Slow-corner insertion delay of each partition from its view, unless the
# views come from placed partitions, whose clocks are ideal.
set latencies [dict create]
foreach design {cxp_slice cxp_tracker} {
  if {$::env(CXP_PARTITION_LATENCY_PS) ne ""} {
    dict set latencies $design $::env(CXP_PARTITION_LATENCY_PS)
  } else {
    dict set latencies $design [cxp_view_latency $::env(CXP_VIEWS)/${design}_slow.lib]
  }
}
utl::info FLW 43 "Partition insertion delay at SS: $latencies ps."

# New names keep no bare bracket: the STA name of a gated net holds them
# (g_slot[0]), and extraction then read the delay nets as bus bits.
proc cxp_clean_name {name} {
  if {[regexp {^[^\[\]]*\[[0-9]+\]$} $name]} { return $name }
  return [regsub -all {(^|[^\\])[\[\]]} [regsub -all {(^|[^\\])[\[\]]} $name {\1_}] {\1_}]
}

proc cxp_delay_tap {net_name pin_name location count} {
  set net [get_nets $net_name]
  for {set step 0} {$step < $count} {incr step} {
    set name [cxp_clean_name ${net_name}_delay_$::cxp_delay_index]
    if {$pin_name eq ""} {
      insert_buffer -buffer_cell $::delay_cell -net $net -location $location \
        -buffer_name $name -net_name $name
    } else {
      insert_buffer -buffer_cell $::delay_cell -net $net -load_pins [get_pins $pin_name] \
        -location $location -buffer_name $name -net_name $name
      set net [get_nets -of_objects [get_pins $pin_name]]
    }
    incr ::cxp_delay_index
  }
}
set ::cxp_delay_index 0
set ::delay_cell $delay_cell

proc cxp_location {inst_name} {
  set location [[[ord::get_db_block] findInst $inst_name] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

proc cxp_top_mean {tap} {
  set groups [cxp_top_register_groups]
  if {![dict exists $groups $tap]} {
    return ""
  }
  set arrivals {}
  foreach pin [dict get $groups $tap] {
    set arrival [cxp_pin_arrival $pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return [lindex [cxp_statistics $arrivals] 0]
}

# ===========================================================================
# Partition clock pins
# ===========================================================================

# The partition taps hang on the trunk at different depths. Delay buffers
# ahead of the nearer taps bring every partition's registers to the latest,
# one a pass until a tap is less than half a buffer short. Counted at 18 ps
# a buffer in one step, the east column and the tracker overshot the west
# column by 30 and 53 ps, which put the tracker's port registers 83 ps
# after the top's mean once the port taps had moved it.
set latest 0.0
foreach entry [cxp_partition_clock_pins $latencies] {
  lassign $entry pin arrival latency
  set latest [expr {max($latest, $arrival + $latency)}]
}
for {set pass 0} {$pass < 12} {incr pass} {
  set changed 0
  foreach entry [cxp_partition_clock_pins $latencies] {
    lassign $entry pin arrival latency
    set short [expr {$latest - $arrival - $latency}]
    if {$short < 12.0} continue
    set count 1
    set tap clk_tap_[lindex [split $pin /] 0]
    cxp_delay_tap [get_full_name [get_nets -of_objects [get_pins $tap/A]]] $tap/A \
      [cxp_location $tap] $count
    set changed 1
  }
  if {!$changed} break
  cxp_top_clock_model
}

set partition_means {}
foreach entry [cxp_partition_clock_pins $latencies] {
  lassign $entry pin arrival latency
  lappend partition_means [expr {$arrival + $latency}]
}
lassign [cxp_statistics $partition_means] partition_mean partition_low partition_high
utl::info FLW 44 [format "Partition registers at %.1f ps (%.1f to %.1f) after %d delay buffers." \
  $partition_mean $partition_low $partition_high $::cxp_delay_index]

# ===========================================================================
# Leaf nets of the top's trees
# ===========================================================================

# The tree builder does not balance the gated branches against the free
# ones, so registers on one tap spread by about 90 ps. Each leaf net whose
# registers are early gets delay buffers behind its driver, up to the latest
# leaf of its tap.
proc cxp_leaf_groups {tap_registers} {
  set leaves [dict create]
  foreach pin $tap_registers {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set arrival [cxp_pin_arrival $pin]
    if {$arrival ne ""} {
      dict lappend leaves [$net getName] $arrival
    }
  }
  return $leaves
}

set leaf_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  dict for {tap pins} [cxp_top_register_groups] {
    set leaves [cxp_leaf_groups $pins]
    set latest 0.0
    dict for {net arrivals} $leaves {
      set latest [expr {max($latest, [lindex [cxp_statistics $arrivals] 0])}]
    }
    dict for {net arrivals} $leaves {
      set short [expr {$latest - [lindex [cxp_statistics $arrivals] 0]}]
      if {$short < 8.0} continue
      set driver ""
      set driver_input ""
      foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
              set driver_input $driver/[[$input getMTerm] getName]
            }
          }
        }
      }
      set count [expr {max(1, int($short / 30.0))}]
      # The delay goes ahead of the leaf driver, which keeps driving its
      # registers: a small delay buffer in its place slowed the clock edge.
      set input_pin [get_pins -quiet $driver_input]
      if {$input_pin ne ""} {
        cxp_delay_tap [get_full_name [get_nets -of_objects $input_pin]] $driver_input \
          [cxp_location $driver] $count
      } else {
        cxp_delay_tap $net "" [cxp_location $driver] $count
      }
      incr leaf_buffers $count
      set changed 1
    }
  }
  if {!$changed} break
  cxp_top_clock_model
}
cxp_top_clock_model
utl::info FLW 49 "Leaf nets of the top's trees: $leaf_buffers delay buffers."

# ===========================================================================
# Top taps
# ===========================================================================

# Each top tap gets buffers in series behind it until its registers' mean
# arrival meets the partitions' registers. Where a tap's registers come later
# instead, every partition tap is delayed by one buffer and the round repeats.
# A delay buffer is about 25 ps, so a tap stops within 12 ps below the
# partitions and may end up to 13 ps above: with the two bounds at 6 and
# 10 ps, each round's overshoot delayed the partitions again, 12 rounds in
# a row (insertion delay 950 ps).
proc cxp_partition_mean {latencies} {
  set means {}
  foreach entry [cxp_partition_clock_pins $latencies] {
    lassign $entry pin arrival latency
    lappend means [expr {$arrival + $latency}]
  }
  return [lindex [cxp_statistics $means] 0]
}

# The views give the latest register (max_clock_tree_path), which in the
# routed slice lies 7 ps after the mean of its port registers (347.5 against
# 340.5 ps at SS in the clock report of the routed levels). The top's
# registers are brought to that mean, since the port rule counts from it.
# The taps of the port registers aim CXP_PORT_ADVANCE_PS ahead of the
# others, so that an input's minimum delay of 0 at the mean meets hold
# without delay cells.
set view_offset  7.0
set port_advance [expr {double($::env(CXP_PORT_ADVANCE_PS))}]
proc cxp_tap_target {tap partition_mean view_offset port_advance} {
  set target [expr {$partition_mean - $view_offset}]
  if {[string match *_port_net $tap]} {
    set target [expr {$target - $port_advance}]
  }
  return $target
}
set tap_buffers [dict create]
set partition_buffers 0
for {set round 0} {$round < 12} {incr round} {
  foreach tap $::cxp_top_clock_taps {
    set mean [cxp_top_mean $tap]
    set target [cxp_tap_target $tap $partition_mean $view_offset $port_advance]
    while {$mean ne "" && $mean < $target - 12.0} {
      if {[dict exists $tap_buffers $tap] && [dict get $tap_buffers $tap] >= 40} {
        utl::error FLW 45 [format "Tap %s still %.1f ps early after 40 buffers." \
          $tap [expr {$target - $mean}]]
      }
      set count [expr {max(1, int(($target - $mean) / 30.0))}]
      cxp_delay_tap $tap "" [cxp_location [regsub {_net$} $tap {}]] $count
      dict incr tap_buffers $tap $count
      cxp_top_clock_model
      set mean [cxp_top_mean $tap]
    }
  }
  set late 0.0
  foreach tap $::cxp_top_clock_taps {
    set mean [cxp_top_mean $tap]
    if {$mean ne ""} {
      set late [expr {max($late, $mean - [cxp_tap_target $tap $partition_mean $view_offset $port_advance])}]
    }
  }
  if {$late <= 16.0} break
  foreach entry [cxp_partition_clock_pins $latencies] {
    set tap clk_tap_[lindex [split [lindex $entry 0] /] 0]
    cxp_delay_tap [get_full_name [get_nets -of_objects [get_pins $tap/A]]] $tap/A \
      [cxp_location $tap] 1
  }
  incr partition_buffers
  cxp_top_clock_model
  set partition_mean [cxp_partition_mean $latencies]
}
foreach tap $::cxp_top_clock_taps {
  set mean [cxp_top_mean $tap]
  if {$mean eq ""} continue
  utl::info FLW 46 [format "Tap %s: %d delay buffers, register mean %.1f ps." $tap \
    [expr {[dict exists $tap_buffers $tap] ? [dict get $tap_buffers $tap] : 0}] $mean]
}
utl::info FLW 47 [format "Partition taps delayed by %d buffers each, partition registers at %.1f ps." \
  $partition_buffers $partition_mean]

detailed_placement
cxp_top_clock_model

# ===========================================================================
# Scan order by leaf
# ===========================================================================

# The chains were stitched by location before the tree existed, and 1,142
# of their 1,413 shift paths joined flops on different leaf nets, which took
# 1,413 hold buffers; the 271 paths within one leaf took 12. Each own chain
# keeps its flops, and is now walked leaf by leaf, the flops of a leaf in
# their old order.
# The leaves go in descending order of their flops' mean arrival at SS, so
# that a hop between leaves launches on the later clock and its skew adds
# hold margin. In the order of first reach, the shift hop from
# u_reset.tracker_reset to u_ahb.local_increment[0] captured 108 ps after
# launch against a 98 ps path. The longer scan wires are of no concern at
# the 10 ns shift period. The order rests on placement estimates, and the
# east tap's registers came out about 40 ps earlier once routed, so a hop
# can still capture late and the closing stage mends it.
# The next flop of a chain sits on the net itself or behind repeaters,
# which repair may have put on the net's far loads.
proc cxp_next_scan_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc cxp_chain_flops {scan_in} {
  set flops {}
  set inst [cxp_next_scan_flop [$scan_in getNet]]
  while {$inst ne "" && $inst ni $flops} {
    lappend flops $inst
    set inst [cxp_next_scan_flop [[$inst findITerm QN] getNet]]
  }
  return $flops
}

# A buffer that leads to a scan_out port through repeaters alone
proc cxp_reaches_scan_out {inst} {
  for {set depth 0} {$depth < 12} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return 1 }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { return 0 }
    set inst [lindex $loads 0]
  }
  return 0
}

# Largest step along a chain from launch to a later capture clock:
# {step launch capture}
proc cxp_backward_step {flops arrivals} {
  set worst [list 0.0 "" ""]
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set launch_name [$launch getName]
    set capture_name [$capture getName]
    if {![dict exists $arrivals $launch_name] || ![dict exists $arrivals $capture_name]} continue
    set step [expr {[dict get $arrivals $capture_name] - [dict get $arrivals $launch_name]}]
    if {$step > [lindex $worst 0]} {
      set worst [list $step $launch_name $capture_name]
    }
  }
  return $worst
}

set clock_arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [cxp_pin_arrival $pin]
  if {$arrival ne ""} {
    dict set clock_arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $arrival
  }
}

set reordered 0
set leaf_changes_before 0
set leaf_changes_after 0
set backward_before [list 0.0 "" ""]
set backward_after [list 0.0 "" ""]
for {set chain 36} {$chain <= 39} {incr chain} {
  set flops [cxp_chain_flops [$block findBTerm "scan_in\[$chain\]"]]
  if {[llength $flops] < 2} {
    utl::error FLW 66 "Scan chain $chain: [llength $flops] flops found from its scan_in port."
  }
  set chain_in [[[lindex $flops 0] findITerm SI] getNet]
  set chain_end ""
  foreach iterm [[[[lindex $flops end] findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
        && [cxp_reaches_scan_out [$iterm getInst]]} {
      set chain_end $iterm
    }
  }
  if {$chain_end eq ""} {
    set end_net [[[lindex $flops end] findITerm QN] getNet]
    set end_bterms [$end_net getBTerms]
    if {[llength $end_bterms] != 1} {
      utl::error FLW 67 "Scan chain $chain: no port buffer or port after its last flop."
    }
    set chain_end [lindex $end_bterms 0]
  }

  set leaves [dict create]
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes_before }
    set previous_leaf $leaf
  }
  set leaf_means {}
  dict for {leaf members} $leaves {
    set arrivals {}
    foreach inst $members {
      if {[dict exists $clock_arrivals [$inst getName]]} {
        lappend arrivals [dict get $clock_arrivals [$inst getName]]
      }
    }
    lappend leaf_means [list $leaf [lindex [cxp_statistics $arrivals] 0]]
  }
  # Within a leaf too, each hop launches on the later clock.
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $leaf_means] {
    set members {}
    foreach inst [dict get $leaves [lindex $entry 0]] {
      set arrival 0.0
      if {[dict exists $clock_arrivals [$inst getName]]} {
        set arrival [dict get $clock_arrivals [$inst getName]]
      }
      lappend members [list $inst $arrival]
    }
    foreach member [lsort -real -decreasing -index 1 $members] {
      lappend order [lindex $member 0]
    }
  }
  if {[string match *stage_first* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  set leaf_changes_after [expr {$leaf_changes_after + [dict size $leaves] - 1}]
  set step [cxp_backward_step $flops $clock_arrivals]
  if {[lindex $step 0] > [lindex $backward_before 0]} { set backward_before $step }
  set step [cxp_backward_step $order $clock_arrivals]
  if {[lindex $step 0] > [lindex $backward_after 0]} { set backward_after $step }

  set previous_net $chain_in
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  $chain_end disconnect
  $chain_end connect $previous_net
  incr reordered [llength $order]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$reordered != $scan_flops} {
  utl::error FLW 69 "Scan order by leaf: the chains hold $reordered of the top's $scan_flops scan flops."
}
utl::info FLW 68 "Scan order by leaf: $reordered flops, leaf changes along the chains $leaf_changes_before before, $leaf_changes_after after."
foreach {label step} [list before $backward_before after $backward_after] {
  lassign $step value launch capture
  utl::info FLW 72 [format "Scan order by leaf: largest backward step %s %.1f ps (%s to %s)." \
    $label $value $launch $capture]
}
cxp_top_clock_model

# ===========================================================================
# Timing repair
# ===========================================================================

# The port delays refer to a register at the mean, chosen when the SDC is
# read, so it is read again on the balanced tree.
source $::env(CXP_SDC_FILE)
cxp_top_clock_model

# Hold margins by path class
# After the tree, the flow's estimate of hold at FF was up to 11.5 ps
# better than sign-off's on register paths near the margin, and up to
# 3.0 ps on paths from the data inputs. Register paths are repaired with
# HOLD_SLACK_MARGIN, the data inputs with CXP_PORT_HOLD_MARGIN_PS, so their
# hold is left out of the first pass and repaired alone after it. The
# exception lives only in this session.
set data_inputs {}
foreach port [all_inputs] {
  if {[regexp {^(fab|lnk|ahb)_} [get_full_name $port]]} { lappend data_inputs $port }
}
set_false_path -hold -from $data_inputs
repair_timing_helper
unset_path_exceptions -hold -from $data_inputs
cxp_top_clock_model
repair_timing -hold -hold_margin $::env(CXP_PORT_HOLD_MARGIN_PS) -repair_tns 100 -verbose
detailed_placement
cxp_top_clock_model

source $::env(CXP_TOP_DIR)/cxp_top_flat_hold.tcl
detailed_placement
global_connect
utl::info FLW 48 "Placement violations [check_placement -verbose]."
cxp_top_clock_model

# ===========================================================================
# Reports
# ===========================================================================

cxp_top_clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt $latencies

set report_path $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max > $report_path
report_worst_slack -min >> $report_path
report_tns >> $report_path
report_checks -path_delay max -group_path_count 10 -format end >> $report_path
report_checks -path_delay min -group_path_count 10 -format end >> $report_path
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $report_path
report_worst_slack -max
report_worst_slack -min
report_tns
cxp_report_cells $::env(REPORTS_DIR)/4_cts_cells.rpt
