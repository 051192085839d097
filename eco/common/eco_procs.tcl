# ---------------------------------------------------------------------------
# eco_procs.tcl  Change tracking, legalization, reroute and output
# ---------------------------------------------------------------------------

# Master and origin of every instance, fill aside
proc eco_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $state
}

# Instances added, removed, resized (Vt swaps included) and moved since a
# snapshot
proc eco_changes {before} {
  set after [eco_snapshot]
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $old 1 2] ne [lrange $state 1 2]} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# A Vt swap keeps the layout of the cell: ASAP7 masters differ in the Vt
# suffix of their names alone.
proc eco_same_footprint {old_master new_master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $old_master "" old_stem
  regsub {_ASAP7_75t_(L|R|SL)$} $new_master "" new_stem
  return [expr {$old_stem eq $new_stem}]
}

# Instances whose pins changed shape or place since a snapshot
proc eco_pins_changed {before} {
  set changes [eco_changes $before]
  set names [concat [dict get $changes added] [dict get $changes moved]]
  set block [ord::get_db_block]
  foreach name [dict get $changes resized] {
    set master [[[$block findInst $name] getMaster] getName]
    if {![eco_same_footprint [lindex [dict get $before $name] 0] $master]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Share of instances on SLVT, fill and taps aside
proc eco_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# Worst slack and total negative slack at both corners, in ps
proc eco_report {label} {
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  utl::report [format "ECO %-8s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %6.1f ps  SLVT %5.2f%%" \
                 $label $setup $tns $hold [eco_slvt_share]]
}

# Detailed placement of the named instances and the movable cells that
# overlap them. Registers, clock cells, macros and every other instance are
# held LOCKED, so the rest of the layout stays where the start put it.
proc eco_legalize {names max_displacement} {
  set block [ord::get_db_block]
  set movable [dict create]
  foreach name $names {
    dict set movable $name 1
  }
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if {[dict exists $movable [$other getName]]} continue
      if {![eco_neighbour_may_move $other]} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      dict set movable [$other getName] 1
    }
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {LOCKED FIRM COVER}} continue
    lappend held [list $inst $status]
    $inst setPlacementStatus LOCKED
  }

  detailed_placement -max_displacement $max_displacement

  foreach entry $held {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  utl::report "ECO legalized [dict size $movable] instances, [llength $names] of them edited"
  return [dict keys $movable]
}

proc eco_neighbour_may_move {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Wires of every signal net on the named instances are removed, so that the
# detailed router draws them again from the new global guides.
proc eco_release_nets {names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $names {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

# Signal nets with pins but no detailed wires
proc eco_unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Legalizes and reroutes what changed since a snapshot, then fills. Fill is
# taken out only when a cell has to move or grow, and the detailed router
# runs only when a net has lost its wires (the resizer strips the wires of
# a swapped cell's nets, Vt swaps included).
proc eco_finish {before out max_displacement} {
  set edited [eco_pins_changed $before]
  set filled 1
  if {[llength $edited] > 0} {
    remove_fillers
    set filled 0
    set legalized [eco_legalize $edited $max_displacement]
    eco_release_nets $legalized
  }

  global_route -end_incremental
  set unrouted [eco_unrouted_nets]
  utl::report "ECO [llength $unrouted] nets to route in detail"
  if {[llength $unrouted] > 0} {
    eco_detailed_route $out
  }
  utl::report "ECO router markers [eco_marker_count $out/route_drc.rpt]"

  if {!$filled} {
    filler_placement $::env(FILL_CELLS)
  }
  check_placement -verbose
}

# Detailed routing of the released nets. On a routed block the router can
# stop with DRT-1231 on pins of untouched cells that it finds without an
# access point. The wires of those pins' nets are then removed as well and
# the router runs again, at most three times; any other error, or a
# DRT-1231 that names no pin, stops the round.
proc eco_detailed_route {out} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log $out/detailed_route_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $out/route_drc.rpt -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set pins [eco_pins_without_access $log]
    if {[llength $pins] == 0} {
      utl::error ECO 3 "Detailed routing stopped ($message) without naming a pin that has no access point"
    }
    set nets [eco_release_pin_nets $pins]
    utl::report "ECO detailed route $attempt stopped on [llength $pins] pins without access point\
 ([lrange $pins 0 4]); wires of [llength $nets] nets removed ([lrange $nets 0 4])"
  }
  utl::error ECO 4 "Detailed routing stopped with DRT-1231 three times"
}

# Pins that a router log names in DRT-1231
proc eco_pins_without_access {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {all pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Removes the wires of the nets on the named pins (INST/PIN, as the router
# writes them); a pin that is not found stops the round
proc eco_release_pin_nets {pins} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error ECO 5 "The router named pin $pin, whose instance is not in the block"
    }
    set term [$inst findITerm $term_name]
    if {$term eq "NULL"} {
      utl::error ECO 6 "The router named pin $pin, which its instance does not have"
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

# Router markers in a detailed_route -output_drc report
proc eco_marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Database, DEF for the flow's GDS merge, and netlist
proc eco_write {out} {
  # Cells added here (delay cells, fill) get their supply pins tied: the
  # sign-off grid check found 113,824 such pins on no net in the first
  # closed top, which had none of this
  global_connect
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog -remove_cells [list] $out/6_final.v
  write_sdc -no_timestamp $out/6_final.sdc
}
