# ---------------------------------------------------------------------------
# cxp_top_clock_trunk.tcl  Clock trunk from the north pin along the spine
# ---------------------------------------------------------------------------

# The tree builder sizes its buffers for the platform's M5 wire. With the
# fitted model's 0.085 fF/um down the east column (cxp_top_clock_model.tcl,
# which the balance uses) it clustered east registers 140 um apart on one
# leaf, 96 ps of clock slew at TT.
set_wire_rc -clock -layer M5

# Cells off the partitions before each legalization
source $::env(CXP_TOP_DIR)/cxp_top_legalize.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master   [$db findMaster BUFx12f_ASAP7_75t_L]
set trunk_step   60.0

proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ===========================================================================
# Sinks and outline
# ===========================================================================

set clock_bterm [$block findBTerm clk]
set clock_net   [$clock_bterm getNet]

set partition_pins {}
set register_pins  {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] != 5} {
  utl::error FLW 40 "Clock trunk: expected 5 partition clock pins, found [llength $partition_pins]."
}

# Spine rows and the tracker channel from the partitions' outlines
set spine_low   ""
set spine_high  ""
set column_east ""
set tracker_west ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "cxp_slice"} {
    if {[$inst getOrient] eq "MX"} {
      set spine_low [expr {[$box yMax] / double($dbu)}]
    } else {
      set spine_high [expr {[$box yMin] / double($dbu)}]
    }
    set east [expr {[$box xMax] / double($dbu)}]
    if {$column_east eq "" || $east > $column_east} { set column_east $east }
  } elseif {$master eq "cxp_tracker"} {
    set tracker      $inst
    set tracker_west [expr {[$box xMin] / double($dbu)}]
  }
}
set spine_y   [expr {($spine_low + $spine_high) / 2.0}]
set channel_x [expr {($column_east + $tracker_west) / 2.0}]
set channel_y [expr {[[$tracker getBBox] yMax] / double($dbu)}]

# ===========================================================================
# North pin to the spine
# ===========================================================================

# North of the tracker the channel narrows to the gap between the slice
# column and the keep-out, so the root buffer stands at the tracker's north
# end and the trunk runs south in the tracker channel to the spine.
set net [trunk_buffer clk_trunk_root $trunk_master $channel_x $channel_y $clock_net]
set y $channel_y
set index 0
while {$y - $spine_y > $trunk_step} {
  set y [expr {$y - $trunk_step}]
  set net [trunk_buffer clk_trunk_channel_$index $trunk_master $channel_x $y $net]
  incr index
}
set hub_net [trunk_buffer clk_trunk_hub $trunk_master $channel_x $spine_y $net]

# ===========================================================================
# Partition taps
# ===========================================================================

# Slices in a column share one spine node at the x of their clock pins. The
# trunk runs west from the hub through the nodes, east column first.
set columns [dict create]
set tracker_pin ""
foreach iterm $partition_pins {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq "cxp_tracker"} {
    set tracker_pin $iterm
  } else {
    lassign [pin_centre $iterm] x y
    dict lappend columns [format %.3f $x] $iterm
  }
}

lassign [pin_centre $tracker_pin] x y
set tap [trunk_buffer clk_tap_[[$tracker_pin getInst] getName] $tap_master [expr {$x - 2.0}] $y $hub_net]
$tracker_pin connect $tap

set net    $hub_net
set node_x $channel_x
set index  0
foreach column_x [lsort -real -decreasing [dict keys $columns]] {
  while {$node_x - $column_x > $trunk_step} {
    set node_x [expr {$node_x - $trunk_step}]
    set net [trunk_buffer clk_trunk_spine_$index $trunk_master $node_x $spine_y $net]
    incr index
  }
  set node_x $column_x
  set net [trunk_buffer clk_trunk_node_$index $trunk_master $node_x $spine_y $net]
  incr index
  foreach iterm [dict get $columns $column_x] {
    lassign [pin_centre $iterm] x y
    set tap_y [expr {$y > $spine_y ? $y - 2.0 : $y + 1.5}]
    set tap [trunk_buffer clk_tap_[[$iterm getInst] getName] $tap_master $x $tap_y $net]
    $iterm connect $tap
  }
}
set west_node_net $net

# ===========================================================================
# Taps of the top's own registers
# ===========================================================================

# The top's registers sit in the free areas between the partitions: the west
# strip, the spine, the channel between the columns and the east area beside
# the tracker. Each area gets its own tap at its registers' centre, so that
# the tree builder's buffers fall into that area. With one tap for all
# registers west of the tracker, the tree spanned the slices, whose sites
# are taken, and legalization moved its leaf buffers up to 100 um from their
# registers (341 ps of clock slew).
set column_west ""
set column_split ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cxp_slice"} continue
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  if {$column_west eq "" || $west < $column_west} { set column_west $west }
}
set column_split [expr {($column_west + $column_east) / 2.0}]

# A west-end node feeds the two taps of the west strip.
set west_end_net [trunk_buffer clk_trunk_west_end $trunk_master \
  [expr {$column_west / 2.0}] $spine_y $west_node_net]

proc cxp_clock_area {x y} {
  upvar 1 column_west column_west column_east column_east column_split column_split
  upvar 1 spine_low spine_low spine_high spine_high spine_y spine_y
  if {$x > $column_east} { return east }
  if {$x < $column_west} { return [expr {$y > $spine_y ? "west_north" : "west_south"}] }
  if {$y >= $spine_low - 1.0 && $y <= $spine_high + 1.0} {
    return [expr {$x < $column_split ? "spine_west" : "spine_east"}]
  }
  return [expr {$y > $spine_y ? "channel_north" : "channel_south"}]
}

set area_driver [dict create \
  east          $hub_net \
  spine_east    $hub_net \
  spine_west    $west_node_net \
  west_north    $west_end_net \
  west_south    $west_end_net \
  channel_north $west_node_net \
  channel_south $west_node_net]

# Port registers
# The fabric, link and AHB inputs have a minimum delay of 0 at the mean
# clock arrival, which an input path meets only when its register is
# clocked well ahead of the mean, because the reference register's clock
# path takes the early derate and the capture's the late one without a
# common path credit. These registers therefore get taps of their own, and
# the balance brings them CXP_PORT_ADVANCE_PS ahead of the others
# (cxp_top_cts_post.tcl). A register counts when an input port reaches its
# D pin through buffers and at most two logic cells. The registers that
# such a register feeds within CXP_PORT_FOLLOW_DEPTH logic cells join it, so
# that the short paths behind it do not take the hold margin that the
# inputs gained.
proc cxp_sources {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(fab|lnk|ahb)_} [$bterm getName]]} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found [$inst getName]
      continue
    }
    set step [expr {[string match BUF* [$master getName]] ? 0 : 1}]
    if {$depth - $step < 0} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[cxp_sources [$input getNet] [expr {$depth - $step}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Registers behind a clock pin on the clk net: itself, or a clock gate's
proc cxp_registers_of {iterm} {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL"} { return [list $inst] }
  set registers {}
  foreach load [[$gated getNet] getITerms] {
    if {[$load isInputSignal]} { lappend registers {*}[cxp_registers_of $load] }
  }
  return $registers
}

# An output register stays on a core tap, since its port's minimum delay
# wants it no earlier than the mean.
proc cxp_drives_port {inst} {
  foreach output [list QN Q] {
    set iterm [$inst findITerm $output]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} { return 1 }
      }
      set next "NULL"
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
          set next [[[$load getInst] findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  return 0
}

proc cxp_fed_from {inst depth names} {
  if {[cxp_drives_port $inst]} { return 0 }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 0 }
  foreach source [cxp_sources [$data getNet] $depth] {
    if {[dict exists $names $source]} { return 1 }
  }
  return 0
}

# A clock gate counts when most of its registers do.
proc cxp_majority {iterm depth names} {
  set registers [cxp_registers_of $iterm]
  set count 0
  foreach inst $registers {
    incr count [cxp_fed_from $inst $depth $names]
  }
  return [expr {2 * $count > [llength $registers]}]
}

set port_pins {}
set port_names [dict create port 1]
foreach iterm $register_pins {
  if {[cxp_majority $iterm 2 [dict create port 1]]} {
    lappend port_pins $iterm
    foreach inst [cxp_registers_of $iterm] { dict set port_names [$inst getName] 1 }
  }
}
set follow_depth $::env(CXP_PORT_FOLLOW_DEPTH)
set followers 0
if {$follow_depth >= 0} {
  foreach iterm $register_pins {
    if {$iterm in $port_pins} continue
    if {[cxp_majority $iterm $follow_depth $port_names]} {
      lappend port_pins $iterm
      incr followers
    }
  }
}

# A port tap needs enough registers for the tree builder to cluster them.
# The east area's ten AHB input registers, spread over its 150 um, came out
# on one leaf with 96 ps of clock slew, so such a group stays on its core tap.
set port_areas [dict create]
foreach iterm $port_pins {
  lassign [pin_centre $iterm] x y
  dict incr port_areas [cxp_clock_area $x $y] [llength [cxp_registers_of $iterm]]
}
set groups [dict create]
foreach iterm $register_pins {
  lassign [pin_centre $iterm] x y
  set area [cxp_clock_area $x $y]
  if {$iterm in $port_pins && [dict get $port_areas $area] >= $::env(CXP_PORT_TAP_MIN_REGISTERS)} {
    set area ${area}_port
  }
  dict lappend groups $area $iterm
}
utl::info FLW 73 "Clock taps: [llength $port_pins] of [llength $register_pins] clock pins on the port taps, $followers of them behind port registers."

set ::cxp_top_clock_taps {}
dict for {area pins} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set name clk_tap_top_$area
  set tap [trunk_buffer $name $tap_master $x $y [dict get $area_driver [regsub {_port$} $area {}]]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend ::cxp_top_clock_taps ${name}_net
  utl::info FLW 41 [format "Clock tap %s: %d register clock pins, tap at (%.1f %.1f)." \
    $name [llength $pins] $x $y]
}

# ===========================================================================
# Nets for the tree builder
# ===========================================================================

# Only the tap nets get a tree, and the outputs of clock gates on them,
# since gated nets are not followed unless listed.
set tree_nets $::cxp_top_clock_taps
set frontier  $::cxp_top_clock_taps
while {[llength $frontier] > 0} {
  set next {}
  foreach name $frontier {
    foreach iterm [[$block findNet $name] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match ICG* [$master getName]] || ![$iterm isInputSignal]} continue
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL" && [$gated getName] ni $tree_nets} {
        lappend tree_nets [$gated getName]
        lappend next [$gated getName]
      }
    }
  }
  set frontier $next
}

global_connect

# Leaf clusters at most 30 um across. With the builder's default one leaf
# net of the east tap spanned 101 um over six AHB counter flops, whose clock
# pins then saw 94 ps of slew against 60 ps.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable \
  -sink_clustering_max_diameter 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
utl::info FLW 42 "Clock trunk: [llength [dict keys $columns]] slice columns, tree on [llength $tree_nets] nets."
