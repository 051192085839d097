# ---------------------------------------------------------------------------
# cxp_cts_pre.tcl  Clock wire model and macro clock pins before CTS
# ---------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on
# M4 and above, so M5 is the closer model.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder would balance the macros with the flops. They are tapped
# from the register tree after it is built, so that they run ahead of it.
set ::cxp_macro_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::cxp_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
}
foreach entry $::cxp_macro_clock_pins {
  [[[ord::get_db_block] findInst [lindex $entry 0]] findITerm [lindex $entry 1]] disconnect
}
utl::info FLW 20 "Macro clock pins held off the tree: [llength $::cxp_macro_clock_pins]."
