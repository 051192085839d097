# ---------------------------------------------------------------------------
# cxp_scan_swap.tcl  Plain flops replaced by scan flops
# ---------------------------------------------------------------------------

# DFFHQNxN and SDFHxN share CLK, D and QN, so each flop is rebuilt in place
# on the same nets. SI stays open until the chains are stitched after global
# placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Flops to replace
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    lappend plain_flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin here"
  }
}

# Rebuild each flop
foreach entry $plain_flops {
  lassign $entry inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: $scan_master_name is not loaded"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
}

puts "scan swap: [llength $plain_flops] flops replaced by SDFH"
