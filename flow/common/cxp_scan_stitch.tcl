# ---------------------------------------------------------------------------
# cxp_scan_stitch.tcl  Scan chains stitched by placed location
# ---------------------------------------------------------------------------

# Chain c runs from scan_in[c] to scan_out[c]. The flops are cut into as many
# columns as there are chains, and each column is walked up its west half and
# down its east half, so that both ends of a chain lie at the south edge.
# SDFH has only QN, so every stage inverts the shifted data.
# Flops named in CXP_SCAN_EXCLUDE (glob patterns) stay off the chains and get
# SI tied to their own D, which makes them plain flops in shift too.

set block [ord::get_db_block]

# Scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    error "scan stitch: scan_in\[$chain_count\] has no scan_out partner"
  }
  incr chain_count
}
if {$chain_count == 0} {
  error "scan stitch: the design has no scan_in ports"
}

# Scan flops
set excluded_patterns {}
if {[info exists ::env(CXP_SCAN_EXCLUDE)]} {
  set excluded_patterns $::env(CXP_SCAN_EXCLUDE)
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set excluded 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {$excluded} {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]

# Chain order
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set west [lsort -integer -index 2 [lrange $column 0 [expr {$middle - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $column $middle end]]
  lappend chains [concat $west $east]
}

# Stitching
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach order $chains {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_chain_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous_net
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

  # scan_out leaves its RTL tie cell for the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set drivers {}
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
  }

  # Port buffer, which port buffering skipped while the port was tied
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  incr chain
}

# Cells that placement repair added since the grid was built
global_connect

puts "scan stitch: $flop_count flops in $chain_count chains of [expr {$flop_count / $chain_count}] to [expr {($flop_count + $chain_count - 1) / $chain_count}]"
