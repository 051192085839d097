# ---------------------------------------------------------------------------
# setup_swaps.tcl  Vt swaps for setup, chosen on sign-off's parasitics
# ---------------------------------------------------------------------------

# Sourced by a level's round script after eco_open.tcl and eco_procs.tcl.
# The swaps are chosen here and only listed: apply_swaps.tcl makes them on
# the routed database with every wire kept. (Inside the ECO session the
# incremental global route strips the wires of a swapped cell's nets, and
# the detailed router then reworks the whole block.)
#
# eco_setup_swaps MARGIN_PS OUT: the resizer's Vt swaps on the failing
# paths, then the registers that launch a path still under the margin go
# to SLVT, which the resizer does not swap. Writes OUT/swaps.txt. A swap
# also speeds the early paths through the cell, so the stage's timing
# sessions judge hold after the swaps are made.
proc eco_setup_swaps {margin out} {
  set block [ord::get_db_block]
  set before [eco_snapshot]

  repair_timing -setup -sequence vt_swap -setup_margin $margin -skip_last_gasp \
    -max_passes 200 -verbose

  # The resizer times a swapped cell's nets on its own estimates from then
  # on. A swap keeps every wire, so sign-off's SPEF still holds and is read
  # again before the registers are judged.
  read_spef -corner WC $::env(ECO_PARASITICS)/SS.spef
  eco_report swapped

  # Launching registers of the paths left under the margin
  for {set pass 1} {$pass <= 3} {incr pass} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path startpoint]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
      if {[get_lib_cells -quiet */$faster] eq ""} continue
      if {![[[sta::sta_to_db_inst $inst] getMaster] isSequential]} continue
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      incr swapped
    }
    utl::report "ECO pass $pass: $swapped launching registers to SLVT"
    if {$swapped == 0} break
    read_spef -corner WC $::env(ECO_PARASITICS)/SS.spef
  }
  eco_report registers

  eco_flat_setup_swaps $margin
  eco_report flat

  set changes [eco_changes $before]
  if {[llength [eco_pins_changed $before]] > 0 || [llength [dict get $changes added]] > 0
      || [llength [dict get $changes removed]] > 0} {
    utl::error ECO 20 "Setup swaps changed more than masters"
  }

  set stream [open $out/swaps.txt w]
  foreach name [lsort [dict get $changes resized]] {
    puts $stream [list $name [[[$block findInst $name] getMaster] getName]]
  }
  close $stream
  utl::report "ECO [llength [dict get $changes resized]] Vt swaps listed in $out/swaps.txt"

  report_checks -path_delay max -group_path_count 30 -format end > $out/setup_end.rpt
  report_checks -path_delay min -group_path_count 30 -format end > $out/hold_end.rpt
}

# Flat setup misses
# The stage's flat sessions at the slow corner (flat_timing.tcl) count the
# port budgets from the mean clock arrival of every register of the die,
# the partitions' included, and list the setup misses that the top's own
# timing here does not see; for an endpoint inside a partition they name
# the partition's input pin where the path enters, and for each miss where
# its path starts ("from" a port or register of the top, or "through" the
# output pin of the partition it leaves). Each miss gets Vt swaps on that
# path here, from the endpoint back, until the path's slack here has risen
# by what flat timing misses plus the margin. The worst path to the
# endpoint here can start elsewhere, and swaps on it do nothing for the
# flat miss. Where the path's own cells are not enough and the endpoint is
# a clock gate's enable, the clock gate goes to SLVT last. The stage's next
# timing judges the result flat again.
proc eco_flat_setup_swaps {margin} {
  if {![info exists ::env(ECO_TIMING_DIR)]} return
  set misses [eco_flat_setup_misses $::env(ECO_TIMING_DIR)]
  set swapped 0
  dict for {pin miss} $misses {
    lassign $miss flat how start
    set term [eco_term $pin]
    set from [eco_term $start]
    set path [eco_setup_path $how $from $term]
    set before [get_property $path slack]
    set target [expr {$before + $margin - $flat}]
    set cells {}
    foreach path_pin [[$path path] pins] {
      set inst [$path_pin instance]
      if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
      lappend cells $inst
    }
    set count 0
    foreach inst $cells {
      if {[get_property [eco_setup_path $how $from $term] slack] >= $target} break
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || $db_inst eq ""} continue
      if {[[$db_inst getMaster] isSequential] || [[$db_inst getMaster] isBlock]} continue
      set master [get_property $inst ref_name]
      if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
      set lib_cell [lindex [get_lib_cells -quiet */$faster] 0]
      if {$lib_cell eq ""} continue
      replace_cell $inst $lib_cell
      incr count
    }
    # With the path's cells swapped and the endpoint a clock gate's enable,
    # and where the stage may change the clock tree (ECO_CLOCK_GATE_SWAP=1:
    # the 960 MHz closing stage; the 1.0 GHz revision keeps the 960 MHz
    # tree, which sign-off's frozen check holds it to), the clock gate
    # itself goes to SLVT: its setup at SS is about 20 ps
    # shorter (ICGx1 ENA, 69 against 47 ps at the slews here), and its
    # gated clock arrives a few ps earlier, which the stage's next timing
    # judges at both corners and in both modes like any other swap.
    if {[info exists ::env(ECO_CLOCK_GATE_SWAP)] && $::env(ECO_CLOCK_GATE_SWAP)
        && [get_property [eco_setup_path $how $from $term] slack] < $target
        && [get_property $term is_port] == 0} {
      set gate [get_cells -of_objects $term]
      set master [get_property $gate ref_name]
      if {[string match ICG* $master]
          && [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]
          && [get_lib_cells -quiet */$faster] ne ""} {
        replace_cell $gate [lindex [get_lib_cells */$faster] 0]
        incr count
        utl::report "ECO flat setup: clock gate [get_full_name $gate] $master to $faster"
      }
    }
    incr swapped $count
    set after [get_property [eco_setup_path $how $from $term] slack]
    utl::report [format "ECO flat setup %s %s to %s: flat %.1f ps, here %.1f to %.1f ps (target %.1f), %d swaps" \
                   $how $start $pin $flat $before $after $target $count]
  }
  utl::report "ECO flat setup: [dict size $misses] endpoints, $swapped Vt swaps"
}

# Flat setup misses of a timing folder (the flat sessions at the slow
# corner, flat_timing.tcl): a dict of endpoint pin to {slack how start},
# the worst over the modes. A partition's timing has no flat sessions;
# with REQUIRED set, a folder without them is an error.
proc eco_flat_setup_misses {folder {required 0}} {
  set files [lsort [glob -nocomplain $folder/*_flat_WC.txt]]
  if {$files eq "" && $required} {
    utl::error ECO 25 "No flat timing at the slow corner in $folder"
  }
  set misses [dict create]
  foreach file $files {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[lindex $line 0] ne "setup"} continue
      if {[llength $line] != 5} {
        utl::error ECO 23 "Flat setup line without its start in $file: $line"
      }
      lassign $line kind pin slack how start
      if {![dict exists $misses $pin] || $slack < [lindex [dict get $misses $pin] 0]} {
        dict set misses $pin [list $slack $how $start]
      }
    }
    close $stream
  }
  return $misses
}

# Sizing on the flat misses' own paths, for a round that legalizes and
# routes what it changes (eco/cxp_top/round2.tcl). The flat sessions of
# the round's input (FOLDER, the timing folder that eco_close.sh writes)
# list each miss with its start. Each combinational cell of that path, from
# the endpoint back, takes the smallest drive strength of its own Vt that
# brings the path to its target in this session (its slack here before any
# sizing, plus what flat timing misses, plus the margin), or else the one
# that gains most, until the path reaches the target. Registers and clock
# gates keep their masters (the 1.0 GHz revision keeps the 960 MHz clock
# tree; the tree's buffers are on no data path), and the sizes that the
# flow does not place (x1p*, xp*) are never taken. The closing stage times
# the result flat again.
proc eco_flat_setup_sizing {margin folder} {
  set misses [eco_flat_setup_misses $folder 1]
  # Each path's target is set before any cell is sized, since the paths
  # share cells: one sized for an earlier path raises the next one's slack
  # here, and its flat miss with it.
  set targets [dict create]
  dict for {pin miss} $misses {
    lassign $miss flat how start
    set path [eco_setup_path $how [eco_term $start] [eco_term $pin]]
    set before [get_property $path slack]
    dict set targets $pin [list $before [expr {$before + $margin - $flat}]]
  }
  set resized 0
  dict for {pin miss} $misses {
    lassign $miss flat how start
    lassign [dict get $targets $pin] before target
    set term [eco_term $pin]
    set from [eco_term $start]
    set path [eco_setup_path $how $from $term]
    set cells {}
    foreach path_pin [[$path path] pins] {
      set inst [$path_pin instance]
      if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
      set cells [linsert $cells 0 $inst]
    }
    set count 0
    foreach inst $cells {
      set slack [get_property [eco_setup_path $how $from $term] slack]
      if {$slack >= $target} break
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || $db_inst eq ""} continue
      set db_master [$db_inst getMaster]
      if {[$db_master isSequential] || [$db_master isBlock]} continue
      set master [get_property $inst ref_name]
      if {[string match ICG* $master]} continue
      set best $master
      set best_slack $slack
      foreach candidate [eco_larger_sizes $master] {
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        set trial [get_property [eco_setup_path $how $from $term] slack]
        if {$trial > $best_slack + 0.5} {
          set best $candidate
          set best_slack $trial
        }
        if {$trial >= $target} break
      }
      replace_cell $inst [lindex [get_lib_cells */$best] 0]
      if {$best ne $master} {
        incr count
      }
    }
    incr resized $count
    set after [get_property [eco_setup_path $how $from $term] slack]
    utl::report [format "ECO flat sizing %s %s to %s: flat %.1f ps, here %.1f to %.1f ps (target %.1f), %d resized" \
                   $how $start $pin $flat $before $after $target $count]
  }
  utl::report "ECO flat sizing: [dict size $misses] endpoints, $resized cells resized"
}

# Larger drive strengths of a master in its own Vt, up to four times its
# own, smallest first: for AND3x1_ASAP7_75t_SL, AND3x2 and AND3x4 in SLVT.
# Sizes with a p (x1p5, xp33) are left out, as in the flow's placement.
proc eco_larger_sizes {master} {
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> stem drive flag vt]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$vt] {
    set name [get_property $cell name]
    if {![regexp "^${stem}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $name -> other other_flag]} continue
    if {$other > 4 * $drive} continue
    if {$other < $drive || ($other == $drive && ($flag eq "f" || $other_flag eq ""))} continue
    lappend sizes [list $other $other_flag $name]
  }
  set names {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 $sizes]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# A pin or port of this session by its name
proc eco_term {name} {
  set term [get_pins -quiet $name]
  if {$term eq ""} {
    set term [get_ports -quiet $name]
  }
  if {$term eq ""} {
    utl::error ECO 21 "Flat setup miss names $name, which this session does not know"
  }
  return $term
}

# Worst setup path from a startpoint (how = from) or through a partition's
# output pin (how = through) to a pin, over every path group
proc eco_setup_path {how from term} {
  if {$how ni {from through}} {
    utl::error ECO 24 "Flat setup start '$how' is neither from nor through"
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -$how $from -to $term \
                  -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    utl::error ECO 22 "No setup path $how [get_full_name $from] to [get_full_name $term]"
  }
  return $worst
}
