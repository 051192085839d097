# ---------------------------------------------------------------------------
# cxp_top_net_names.tcl  Names that netlists and parasitics can hold
# ---------------------------------------------------------------------------

# Renames, in the database NAMES_ODB, every net and instance whose name has
# a bracket that is not escaped and does not end the name as a bus index.
# The clock post-script named its leaf delay buffers after the STA name of
# the net that they feed (clknet_0_u_request.g_fill_slot[0]..._delay_N)
# before commit 25bccc9, and sign-off's extraction then lost 204
# nets (SPEF names read as bus bits). Each such bracket becomes '_', as that
# script now names them. A net of one name with an instance (databases
# built before the trunk script named its nets apart) gets '_net'. Only
# names change, so the layout and the GDS stay as they are.

read_db $::env(NAMES_ODB)
set block [ord::get_db_block]

proc cxp_clean_name {name} {
  if {[regexp {^[^\[\]]*\[[0-9]+\]$} $name]} { return $name }
  # Escaped brackets (\[ and \]) are left; bare ones become '_'
  return [regsub -all {(^|[^\\])[\[\]]} [regsub -all {(^|[^\\])[\[\]]} $name {\1_}] {\1_}]
}

set renamed_nets 0
set renamed_insts 0
foreach net [$block getNets] {
  set name [$net getName]
  set clean [cxp_clean_name $name]
  if {$clean ne $name} {
    $net rename $clean
    incr renamed_nets
  } elseif {[string match clk_t* $name] && [$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed_nets
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set clean [cxp_clean_name $name]
  if {$clean ne $name} {
    $inst rename $clean
    incr renamed_insts
  }
}
utl::info FLW 64 "Renamed $renamed_nets nets and $renamed_insts instances."
write_db $::env(NAMES_ODB)
