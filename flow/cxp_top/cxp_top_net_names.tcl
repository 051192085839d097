# ---------------------------------------------------------------------------
# cxp_top_net_names.tcl  Trunk net names apart from their buffers
# ---------------------------------------------------------------------------

# Databases built before the trunk script named its nets apart from their
# buffers hold an instance and a net of one name, which no Verilog netlist
# can hold. This renames each such net as the trunk script now names it.
# Only names change, so the layout and the GDS stay as they are.

read_db $::env(NAMES_ODB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clk_t* $name]} continue
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_net
  incr renamed
}
utl::info FLW 60 "Trunk nets renamed: $renamed."
write_db $::env(NAMES_ODB)
