# ---------------------------------------------------------------------------
# cxp_top_groute_pre.tcl  Clock nets routed without their spacing rule
# ---------------------------------------------------------------------------

# With the spine's overflow left, global route dropped the tree's spacing
# rule one clock net at a time (GRT-0273) and ran its 30 extra iterations
# again after each, 169 of them in 17 minutes. The rule is dropped on every
# net before the route instead.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 50 "Non-default rule removed from $count nets."
