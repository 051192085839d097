# ---------------------------------------------------------------------------
# cxp_pins.tcl  Pin rows placed by bus group on one edge
# ---------------------------------------------------------------------------

# Place the ports of each group in order along one die edge, between start
# and end (um, along the edge), on tracks of the given layer. Groups follow
# one another with a gap of gap_slots empty pin slots between them. Every
# name must match exactly one port, and every port must end up placed by one
# call or another, so that nothing is left to the pin placer.
proc cxp_place_pin_groups {edge layer start end groups {gap_slots 4}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set track_grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {bottom top}} {
    set tracks [$track_grid getGridX]
    set pin_size {0.024 0.24}
  } else {
    set tracks [$track_grid getGridY]
    set pin_size {0.24 0.024}
  }
  set first_track [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - $first_track}]

  set pin_count 0
  foreach group $groups {
    incr pin_count [llength $group]
  }
  set slot_count [expr {$pin_count + $gap_slots * ([llength $groups] - 1)}]
  set slot_pitch [expr {($end - $start) * $dbu / $slot_count}]
  if {$slot_pitch < $track_pitch} {
    error "pins: $pin_count pins do not fit between $start and $end um on $layer"
  }

  switch $edge {
    bottom { set across [$die yMin] }
    top    { set across [$die yMax] }
    left   { set across [$die xMin] }
    right  { set across [$die xMax] }
    default { error "pins: unknown edge $edge" }
  }

  set slot 0
  foreach group $groups {
    foreach name $group {
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: no port named $name"
      }
      set along [expr {$start * $dbu + ($slot + 0.5) * $slot_pitch}]
      set track [expr {round(($along - $first_track) / $track_pitch)}]
      set along [expr {($first_track + $track * $track_pitch) / double($dbu)}]
      if {$edge in {bottom top}} {
        set location [list $along [expr {$across / double($dbu)}]]
      } else {
        set location [list [expr {$across / double($dbu)}] $along]
      }
      place_pin -pin_name $name -layer $layer -location $location \
        -pin_size $pin_size -force_to_die_boundary
      incr slot
    }
    incr slot $gap_slots
  }
}

# Port names of a bus, most significant bit first, or the scalar name
proc cxp_bus {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  if {![llength $bits]} {
    error "pins: no port named $name"
  }
  set names {}
  foreach bit [lsort -integer -decreasing $bits] {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Every port placed
proc cxp_check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
  }
}
