# ---------------------------------------------------------------------------
# cxp_top_scan_stitch.tcl  Top's own scan chains stitched by location
# ---------------------------------------------------------------------------

# Most scan ports of the top pass straight to a partition. A chain is the
# top's own when its scan_in port reaches no partition pin. Those chains take
# the top's scan flops, cut into columns by x and walked up and down by y.

set block [ord::get_db_block]

# Port buffers from buffer_ports stay in place: a chain starts at the output
# of its scan_in buffer and ends at the input of its scan_out buffer.
proc port_buffer {net direction} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]
        && (($direction eq "in" && [$iterm isInputSignal])
            || ($direction eq "out" && [$iterm isOutputSignal]))} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc drop_tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# Own chains
set own_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set buffer [port_buffer $net in]
  if {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  }
  set to_partition 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set to_partition 1 }
    }
  }
  if {!$to_partition} {
    lappend own_chains $chain
  }
}
set own_chains [lsort -integer $own_chains]
set chain_count [llength $own_chains]
if {$chain_count == 0} {
  error "top scan stitch: every scan_in port reaches a partition"
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "top scan stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]

# Chain order
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set first [expr {$index * $flop_count / $chain_count}]
  set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set west [lsort -integer -index 2 [lrange $column 0 [expr {$middle - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $column $middle end]]
  set order [concat $west $east]

  # A chain must not end on the synchronizer's first stage, because the
  # crossing check then sees scan_out driven from a metastable flop.
  if {[string match *stage_first* [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  lappend chains $order
}

# Stitching
foreach chain $own_chains order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_chain_$chain"]
    $scan_in connect $previous_net
  }
  set buffer [port_buffer $previous_net in]
  if {$buffer ne ""} {
    set previous_net [[$buffer findITerm Y] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_chain_$chain"]
      [$buffer findITerm Y] connect $previous_net
    }
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous_net
    }
  }

  # The chain's end takes the place of the RTL's tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer [$scan_out getNet] out]
  if {$buffer ne ""} {
    set end_pin [$buffer findITerm A]
  } else {
    set end_pin $scan_out
  }
  set old_net [$end_pin getNet]
  $end_pin disconnect
  drop_tie_net $old_net
  $end_pin connect $previous_net
}

puts "top scan stitch: $flop_count flops in chains [join $own_chains {, }]"
