# ---------------------------------------------------------------------------
# cxp_flow_checks.tcl  Constraint, macro and supply checks on a database
# ---------------------------------------------------------------------------

# Run through the flow's own environment ("make run"), with CXP_CHECK_ODB
# naming the database and CXP_SDC_FILE the committed constraints. Every
# failure is listed, and the script ends in an error if there was one.
# Before detailed placement the cells are not on their rails yet, so
# CXP_CHECK_GRID_ONLY=1 limits the grid check to the straps and macros, and
# the supply pins are judged by their connections alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CXP_CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# ===========================================================================
# Constraints
# ===========================================================================

# The committed file must read without a single warning, so a name that
# matches nothing shows up here.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(CXP_SDC_FILE)} read_message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "sdc: $read_message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "sdc: $line"
  }
}

# check_setup must find no unconstrained endpoint, no port without a delay,
# no unclocked register and no loop.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "constrained: $line"
  }
}
puts "constrained: [llength [all_registers]] registers checked"

# ===========================================================================
# Macros
# ===========================================================================

set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# ===========================================================================
# Supplies
# ===========================================================================

set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "supply: $supply_pins supply pins checked"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply: no net $net_name"
    continue
  }
  utl::teeStringBegin
  set grid_args {}
  if {[info exists ::env(CXP_CHECK_GRID_ONLY)] && $::env(CXP_CHECK_GRID_ONLY)} {
    set grid_args -floorplanning
  }
  set grid_error [catch {check_power_grid -net $net_name {*}$grid_args} grid_message]
  set grid_log [utl::teeStringEnd]
  if {$grid_error} {
    fail "supply: $net_name grid: $grid_message"
  }
  foreach line [split $grid_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "supply: $line"
    }
  }
}

# ===========================================================================
# Verdict
# ===========================================================================

if {[llength $failures]} {
  error "flow checks: [llength $failures] failures on $::env(CXP_CHECK_ODB)"
}
puts "flow checks: pass on $::env(CXP_CHECK_ODB)"
