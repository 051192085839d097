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
