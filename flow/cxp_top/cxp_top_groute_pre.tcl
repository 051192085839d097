# ---------------------------------------------------------------------------
# cxp_top_groute_pre.tcl  Layer capacity and clock rules for global route
# ---------------------------------------------------------------------------

# Layer adjustment
# The kit's 25% left 130 overflow in the spine east of the forward pins, and
# the flow's incremental route after global route then stopped on it
# (GRT-0116). At 15% global route keeps less of each layer back for the
# detailed router. The floorplan's setting is not carried to this stage, so
# it is given here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# Clock spacing rule
# With overflow left, global route dropped the tree's spacing rule one clock
# net at a time (GRT-0273) and ran its 30 extra iterations again after each,
# 169 of them in 17 minutes. The rule is dropped on every net beforehand.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 50 "Non-default rule removed from $count nets."
