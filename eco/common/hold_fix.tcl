# ---------------------------------------------------------------------------
# hold_fix.tcl  Delay cells at hold endpoints of a routed level
# ---------------------------------------------------------------------------

# The endpoints and their slacks come from the stage's timing sessions on
# sign-off's extraction of the input (ECO_TIMING_DIR/*.txt, one mode and
# corner each), never from a timer in this session: repair_timing -hold
# times on its own estimates once it starts, and a closing stage that used it
# read a 13.5 ps miss as met without making an edit. Each endpoint under
# ECO_HOLD_MARGIN gets delay cells ahead of its pin, as many as the worst
# miss needs at ECO_HOLD_CELL_PS each, and no more than its setup slack at
# the slow corner pays for at ECO_SETUP_CELL_PS each.
source $::env(ECO_COMMON_DIR)/eco_procs.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_IN_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set eco_out $::env(ECO_OUT_DIR)
file mkdir $eco_out
set before [eco_snapshot]

# ===========================================================================
# Endpoints from the timing sessions
# ===========================================================================

set hold  [dict create]
set setup [dict create]
set ports {}
set files [lsort [glob -nocomplain $::env(ECO_TIMING_DIR)/*_WC.txt $::env(ECO_TIMING_DIR)/*_BC.txt]]
if {[llength $files] == 0} {
  utl::error ECO 40 "No timing results in $::env(ECO_TIMING_DIR)"
}
foreach file $files {
  set stream [open $file]
  set complete 0
  while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
      setup {
        lassign $line kind pin slack
        if {![dict exists $setup $pin] || $slack < [dict get $setup $pin]} {
          dict set setup $pin $slack
        }
      }
      hold {
        lassign $line kind pin slack is_port
        if {$is_port} {
          lappend ports $pin
          continue
        }
        if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
          dict set hold $pin $slack
        }
      }
      end { set complete 1 }
    }
  }
  close $stream
  if {!$complete} {
    utl::error ECO 41 "Timing result $file is incomplete"
  }
}

# ===========================================================================
# Delay cells
# ===========================================================================

set margin     [expr {double($::env(ECO_HOLD_MARGIN))}]
set hold_cell  [expr {double($::env(ECO_HOLD_CELL_PS))}]
set setup_cell [expr {double($::env(ECO_SETUP_CELL_PS))}]
set buffer     $::env(ECO_HOLD_BUFFER)
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set index 0
set short {}
set plan [open $eco_out/hold_plan.txt w]
foreach pin [lsort [dict keys $hold]] {
  set slack [dict get $hold $pin]
  set room [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e9}]
  set count [expr {int(ceil(($margin - $slack) / $hold_cell))}]
  set affordable [expr {int(floor(($room - $margin) / $setup_cell))}]
  if {$affordable < $count} {
    lappend short $pin
    set count [expr {max(0, $affordable)}]
  }
  puts $plan [format "%-60s hold %7.2f  setup %9.2f  cells %d" $pin $slack $room $count]

  set term [get_pins $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $term]]
  # A partition's input pin (from the flat sessions) takes its delay cells
  # beside the top's driver of the pin's net
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [[[$inst findITerm [lindex [split $pin /] end]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        break
      }
    }
  }
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location $location \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
}
close $plan
utl::report "ECO hold: [dict size $hold] endpoints under $margin ps, $index delay cells"
if {[llength $ports] > 0} {
  utl::warn ECO 42 "Hold under the margin at [llength $ports] ports, left to the port budget: [lrange $ports 0 4]"
}
if {[llength $short] > 0} {
  utl::warn ECO 43 "Setup slack does not pay for the full hold fix at [llength $short] endpoints: [lrange $short 0 4]"
}

# ===========================================================================
# Routing and output
# ===========================================================================

eco_finish $before $eco_out 10
eco_write $eco_out
