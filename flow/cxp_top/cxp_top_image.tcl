# ---------------------------------------------------------------------------
# cxp_top_image.tcl  Outlines of the top and its partitions for a picture
# ---------------------------------------------------------------------------

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out   [open $::env(IMAGE_BOXES) w]

# Every line: picture cell, kind, box in nm, then any names
proc write_box {out cell kind box args} {
  puts $out [join [list $cell $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$args]]
}

# Fillers and taps are left out, so the cell areas show their density
proc logic_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIELOW CORE_TIEHIGH}}]
}

# ===========================================================================
# Top
# ===========================================================================

write_box $out cxp_top die [$block getDieArea]

set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $out cxp_top partition [$inst getBBox] [$inst getName] [$master getName] \
      [$inst getOrient] {*}[$inst getOrigin]
    dict set partitions [$master getName] [list [$master getWidth] [$master getHeight]]
  } elseif {[logic_cell $master]} {
    write_box $out cxp_top cell [$inst getBBox]
  }
}

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    write_box $out cxp_top keepout [$blockage getBBox]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      write_box $out cxp_top pin $shape
    }
  }
}

# ===========================================================================
# Partition insides
# ===========================================================================

# IMAGE_PARTITIONS pairs each partition master with its own database. The
# outline of that database must match the master that the top placed.
set databases $::env(IMAGE_PARTITIONS)
dict for {name size} $partitions {
  if {![dict exists $databases $name]} {
    error "cxp_top_image: no database given for partition $name"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database [dict get $databases $name]
  set inner [[$database getChip] getBlock]
  set die   [$inner getDieArea]
  if {[list [$die dx] [$die dy]] ne $size || [$die xMin] != 0 || [$die yMin] != 0} {
    error "cxp_top_image: $name database outline [$die dx] x [$die dy] differs from its view $size"
  }
  write_box $out $name partition $die

  foreach inst [$inner getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      write_box $out $name macro [$inst getBBox] [$inst getName]
    } elseif {[logic_cell $master]} {
      write_box $out $name cell [$inst getBBox]
    }
  }
}
close $out
