# ---------------------------------------------------------------------------
# timer_correlation.tcl  Endpoint slacks of one database, as the flow times
# ---------------------------------------------------------------------------

set odb        $::env(CORRELATION_ODB)
set sdc        $::env(CORRELATION_SDC)
set parasitics $::env(CORRELATION_PARASITICS)
set out        [open $::env(CORRELATION_OUT) w]

proc record {args} {
  puts $::out [join $args \t]
}

# ===========================================================================
# Libraries and database
# ===========================================================================

# Every corner in one session, as ORFS's read_liberty.tcl loads them
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
set block [ord::get_db_block]

# ===========================================================================
# Constraints and parasitics
# ===========================================================================

# Placement estimates follow the clock step's own script, which times clock
# wires as M5. A SPEF is read once, without a corner, as the flow's final
# report reads it.
proc annotate {parasitics} {
  switch -- $parasitics {
    placement {
      if {[info exists ::env(CORRELATION_CLOCK_MODEL)] && $::env(CORRELATION_CLOCK_MODEL) ne ""} {
        source $::env(CORRELATION_CLOCK_MODEL)
        cxp_top_clock_model
      } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
      }
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    global_routing_model {
      # As cxp_top_groute_pre.tcl times the stage: the fitted clock model on
      # the tree's inner nets, the global routes on the rest
      source $::env(CORRELATION_CLOCK_MODEL)
      cxp_top_clock_model_routes estimate_parasitics $::env(CORRELATION_WORK)
    }
    default {
      read_spef $parasitics
    }
  }
}

# A stage SDC from write_sdc names its reference register already and is
# read first, as ORFS's load_design reads it. A project SDC picks the
# register nearest the mean clock arrival, so it is read after the
# parasitics, which are then annotated again because a set_load after a SPEF
# is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
set sdc_late [expr {[info exists ::env(CORRELATION_SDC_LATE)] && $::env(CORRELATION_SDC_LATE)}]
if {$sdc_late} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  annotate $parasitics
  source $sdc
  annotate $parasitics
} else {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  annotate $parasitics
}

record session $odb $sdc $parasitics $::env(CORNERS)

# ===========================================================================
# Endpoint slacks
# ===========================================================================

# Path pins from the endpoint back to the launch clock pin or input port
proc data_pins {end start} {
  set pins {}
  set previous ""
  foreach pin [[$end path] pins] {
    if {$previous eq $start} {
      if {[$pin instance] eq [$start instance] && [$pin instance] ne "NULL"} {
        lappend pins [get_full_name $pin]
      }
      break
    }
    lappend pins [get_full_name $pin]
    set previous $pin
  }
  return [join $pins " "]
}

# Worst path of every endpoint, each corner and check, slack in ps
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -corner $corner -path_delay $side \
                   -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [$end pin]
      set start [get_property $end startpoint]
      record slack $corner $side [$end check_role] [$pin is_top_level_port] \
        [format %.3f [expr {[$end slack] * 1e12}]] [get_full_name $pin] \
        [get_full_name $start] [data_pins $end $start]
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
      }
    }
    if {$worst eq ""} {
      error "no $side endpoint at corner $corner"
    }
    record worst $corner $side [format %.3f [expr {$worst * 1e12}]]
  }
}

# Register clock arrival, as the SDCs measure it
source /opt/signoff/sdc.tcl
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      record sink $corner [get_full_name $pin] [format %.3f [expr {$seconds * 1e12}]]
    }
  }
}

# ===========================================================================
# Connectivity
# ===========================================================================

# Names lose the database's escapes, so that they read as the timer prints
# them.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Cells and pins
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins [list [[$iterm getMTerm] getName] [$iterm getIoType] [plain [$net getName]]]
  }
  if {[llength $pins] == 0} continue
  lassign [$inst getLocation] x y
  set kind [expr {[$master isBlock] ? "block" : ([$master isSequential] ? "register" : "logic")}]
  record cell [plain [$inst getName]] [$master getName] $kind \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]
  foreach entry $pins {
    lassign $entry name direction net
    record pin [plain [$inst getName]]/$name $direction $net
  }
}
# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  record port [plain [$bterm getName]] [$bterm getIoType] [plain [$net getName]]
}

record end
close $out
