# ---------------------------------------------------------------------------
# cxp_top_image.tcl  Outlines of the placed top for its picture
# ---------------------------------------------------------------------------

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out   [open $::env(IMAGE_BOXES) w]

proc write_box {out kind box {label ""}} {
  puts $out [string trim "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $label"]
}

write_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $out partition [$inst getBBox] [$inst getName]
  } elseif {![string match TAPCELL* [$master getName]]} {
    write_box $out cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    write_box $out keepout [$blockage getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      write_box $out pin $shape
    }
  }
}
close $out
