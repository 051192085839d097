# ---------------------------------------------------------------------------
# cxp_top_flat_hold.tcl  Flat hold repair of the placed top at FF
# ---------------------------------------------------------------------------

# The partitions' views carry only the latest clock-to-output, so the
# repair above cannot see hold from a partition into the top. The placed
# top is therefore timed flat at FF in both modes, with the partitions'
# routed netlists and parasitics, by the closing stage's own session script,
# and each top endpoint of a path from a partition under
# CXP_FLAT_HOLD_MARGIN_PS gets delay cells here, before routing. The other
# paths are left to the repair above, whose port delays count from the
# mean of the top's own registers as sign-off's do.

set flat_dir    $::env(OBJECTS_DIR)/flat_hold
set flat_margin [expr {double($::env(CXP_FLAT_HOLD_MARGIN_PS))}]
set flat_cell   BUFx2_ASAP7_75t_L
set flat_cell_ps 9.0
file delete -force $flat_dir
file mkdir $flat_dir

set flat_libs [concat $::env(BC_NLDM_LIB_FILES) \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]

proc cxp_flat_run {flat_dir flat_libs margin pass} {
  set root $::env(CXP_PROJECT_DIR)

  # Top netlist and placement estimate
  write_verilog $flat_dir/cxp_top.v
  cxp_top_clock_model_spef $flat_dir/cxp_top.spef
  if {![file exists $flat_dir/cxp_top_BC.spef]} {
    utl::error FLW 80 "Flat hold: no BC estimate written in $flat_dir."
  }

  # Partition netlists, once
  set spefs [list cxp_top $flat_dir/cxp_top_BC.spef]
  set netlists [list $flat_dir/cxp_top.v]
  foreach level {cxp_slice cxp_tracker} {
    set results $::env(CXP_PARTITION_DIR)/$level/results/asap7/$level/base
    if {![file exists $flat_dir/$level.v]} {
      exec env EXPORT_LIBS=$flat_libs EXPORT_ODB=$results/6_final.odb \
        EXPORT_VERILOG=$flat_dir/$level.v EXPORT_SPEF= \
        openroad -no_init -no_splash -threads 1 -exit $root/scripts/level_export.tcl \
        > $flat_dir/$level.export.log 2>@1
    }
    lappend netlists $flat_dir/$level.v
    lappend spefs $level $results/6_final.spef
  }

  # One sta session a mode, side by side
  set ::env(ECO_CORNER) BC
  set ::env(ECO_FLAT_FROM) partitions
  set ::env(ECO_HOLD_MARGIN) $margin
  set ::env(ECO_FLAT_LIBS) $flat_libs
  set ::env(ECO_FLAT_NETLISTS) $netlists
  set ::env(ECO_FLAT_SPEFS) $spefs
  set results {}
  set commands {}
  foreach mode {func shift} sdc [list $::env(CXP_SDC_FILE) $::env(CXP_SHIFT_SDC_FILE)] {
    set result $flat_dir/${mode}_pass${pass}.txt
    file delete -force $result
    lappend results $result
    lappend commands "ECO_MODE=$mode ECO_SDC=$sdc ECO_TIMING_OUT=$result timeout 1800\
      sta -no_init -no_splash -threads 1 -exit $root/eco/common/flat_timing.tcl\
      > $flat_dir/${mode}_pass${pass}.log 2>&1 &"
  }
  catch {exec bash -c "[join $commands "\n"]\nwait"}

  # Worst slack of each top endpoint under the margin
  set endpoints [dict create]
  foreach result $results {
    if {![file exists $result]} {
      utl::error FLW 81 "Flat hold: no result $result (see its log)."
    }
    set stream [open $result]
    set complete 0
    while {[gets $stream line] >= 0} {
      switch -- [lindex $line 0] {
        hold {
          lassign $line kind pin slack is_port
          if {$is_port} continue
          if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
            dict set endpoints $pin $slack
          }
        }
        partition_hold {
          incr ::cxp_flat_inside
        }
        worst_hold {
          utl::info FLW 83 "Flat hold [file rootname [file tail $result]]: worst [lindex $line 1] ps."
        }
        end { set complete 1 }
      }
    }
    close $stream
    if {!$complete} {
      utl::error FLW 84 "Flat hold: result $result is incomplete."
    }
  }
  return $endpoints
}

# ===========================================================================
# Delay cells
# ===========================================================================

set flat_count 0
set ::cxp_flat_inside 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set endpoints [cxp_flat_run $flat_dir $flat_libs $flat_margin 1]
dict for {pin slack} $endpoints {
  set count [expr {int(ceil(($flat_margin - $slack) / $flat_cell_ps))}]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $flat_cell -load_pins [get_pins $pin] -location $location \
      -buffer_name hold_flat_$flat_count -net_name hold_flat_net_$flat_count
    incr flat_count
  }
}
utl::info FLW 85 "Flat hold: [dict size $endpoints] top endpoints under $flat_margin ps, $flat_count delay cells; $::cxp_flat_inside endpoints inside partitions."
cxp_top_clock_model
