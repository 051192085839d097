# ---------------------------------------------------------------------------
# cxp_pdn_via_ends.tcl  Supply straps carried past the vias at their ends
# ---------------------------------------------------------------------------
#
# The kit wants each via cut enclosed by its metals on at least two
# opposite sides (V2.M2.EN.1 and V3.M3.EN.1 5 nm; V3.M4.EN.2, V4.M4.EN.1,
# V5.M5.EN.1, V6.M6.EN.1 and V7.M7.EN.1 11 nm). pdngen ends a strap at the
# far edge of the last strap that it crosses, and a via array there can
# have no metal beyond its cut along the strap. A strap as wide as the cut,
# such as the 24 nm M5 straps that pdngen adds in narrow channels, then
# encloses the cut on no two opposite sides. This step measures every cut
# of the supply nets' special wires against the metal of the same net and
# layer, and carries the strap that holds a short cut on along its length
# until it covers the cut by the enclosure. A cut that no strap holds stops
# the flow.
#
# Sourced as POST_PDN_TCL (after pdngen), and runnable on its own on a
# database with CXP_PDN_VIA_ENDS_REPORT=1, which lists and does not change.

namespace eval cxp_pdn_via_ends {
  # cut layer -> {metal enclosure_nm ...}
  variable rules {
    V2 {M2 5}
    V3 {M3 5 M4 11}
    V4 {M4 11}
    V5 {M5 11}
    V6 {M6 11}
    V7 {M7 11}
  }

  # Is the box {x0 y0 x1 y1} inside one of the rectangles of a list?
  proc covered {box rects} {
    lassign $box x0 y0 x1 y1
    foreach r $rects {
      lassign $r rx0 ry0 rx1 ry1
      if {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1} { return 1 }
    }
    return 0
  }

  # Union of rectangles covering a box, tested on the grid of their edges
  proc covered_union {box rects} {
    if {[covered $box $rects]} { return 1 }
    lassign $box x0 y0 x1 y1
    set near {}
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach r $rects {
      lassign $r rx0 ry0 rx1 ry1
      if {$rx1 <= $x0 || $rx0 >= $x1 || $ry1 <= $y0 || $ry0 >= $y1} continue
      lappend near $r
      foreach x [list $rx0 $rx1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
      foreach y [list $ry0 $ry1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
        if {![covered $cell $near]} { return 0 }
      }
    }
    return 1
  }

  proc um {v} { return [format %.3f [ord::dbu_to_microns $v]] }

  # Rectangles kept in bins of 5 um, so that a cut is measured against
  # the metal near it only
  variable bin 20000
  proc bins {rect} {
    variable bin
    lassign $rect x0 y0 x1 y1
    set keys {}
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} { lappend keys $i,$j }
    }
    return $keys
  }
  proc index_add {var rect} {
    upvar 1 $var index
    foreach key [bins $rect] { dict lappend index $key $rect }
  }
  proc index_near {index rect} {
    set found {}
    foreach key [bins $rect] {
      if {[dict exists $index $key]} { lappend found {*}[dict get $index $key] }
    }
    return $found
  }

  proc run {report_only} {
    variable rules
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set fixed 0
    set short 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      # metal rectangles per layer, the strap boxes per layer, cuts
      array unset metal
      array unset straps
      set cuts {}
      foreach sw [$net getSWires] {
        foreach b [$sw getWires] {
          if {[$b isVia]} {
            lassign [$b getViaXY] vx vy
            set via [$b getBlockVia]
            if {$via eq "NULL"} { set via [$b getTechVia] }
            foreach vb [$via getBoxes] {
              set layer [$vb getTechLayer]
              set rect [list [expr {[$vb xMin] + $vx}] [expr {[$vb yMin] + $vy}] \
                             [expr {[$vb xMax] + $vx}] [expr {[$vb yMax] + $vy}]]
              if {[$layer getType] eq "CUT"} {
                lappend cuts [list [$layer getName] $rect]
              } else {
                if {![info exists metal([$layer getName])]} { set metal([$layer getName]) {} }
                index_add metal([$layer getName]) $rect
              }
            }
          } else {
            set name [[$b getTechLayer] getName]
            set rect [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            if {![info exists metal($name)]} { set metal($name) {} }
            index_add metal($name) $rect
            lappend straps($name) [list $rect $b]
          }
        }
      }
      foreach cut $cuts {
        lassign $cut cut_layer rect
        if {![dict exists $rules $cut_layer]} continue
        foreach {mname enc_nm} [dict get $rules $cut_layer] {
          if {![info exists metal($mname)]} continue
          set e [ord::microns_to_dbu [expr {$enc_nm / 1000.0}]]
          lassign $rect x0 y0 x1 y1
          set grow_x [list [expr {$x0 - $e}] $y0 [expr {$x1 + $e}] $y1]
          set grow_y [list $x0 [expr {$y0 - $e}] $x1 [expr {$y1 + $e}]]
          set near [index_near $metal($mname) [list [expr {$x0 - $e}] [expr {$y0 - $e}] [expr {$x1 + $e}] [expr {$y1 + $e}]]]
          if {[covered_union $grow_x $near] || [covered_union $grow_y $near]} continue
          incr short
          # the strap that holds the cut, carried on along its length
          set held ""
          if {![info exists straps($mname)]} { set straps($mname) {} }
          foreach s $straps($mname) {
            lassign $s srect sbox
            lassign $srect sx0 sy0 sx1 sy1
            if {$sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1} { set held $s; break }
          }
          set where "[$net getName] $cut_layer cut ([um $x0] [um $y0])-([um $x1] [um $y1]) on $mname"
          if {$held eq ""} {
            if {$report_only} { puts "cxp_pdn_via_ends: no strap holds $where"; continue }
            error "cxp_pdn_via_ends: no $mname strap holds the $where"
          }
          lassign $held srect sbox
          lassign $srect sx0 sy0 sx1 sy1
          if {$sy1 - $sy0 >= $sx1 - $sx0} {
            set nrect [list $sx0 [expr {min($sy0, $y0 - $e)}] $sx1 [expr {max($sy1, $y1 + $e)}]]
          } else {
            set nrect [list [expr {min($sx0, $x0 - $e)}] $sy0 [expr {max($sx1, $x1 + $e)}] $sy1]
          }
          puts "cxp_pdn_via_ends: $where: strap ([um $sx0] [um $sy0])-([um $sx1] [um $sy1])\
                to ([um [lindex $nrect 0]] [um [lindex $nrect 1]])-([um [lindex $nrect 2]] [um [lindex $nrect 3]])"
          if {$report_only} continue
          set swire [$sbox getSWire]
          set layer [$sbox getTechLayer]
          set shape [$sbox getWireShapeType]
          set new [odb::dbSBox_create $swire $layer {*}$nrect $shape]
          odb::dbSBox_destroy $sbox
          # later cuts see the carried strap
          index_add metal($mname) $nrect
          set i [lsearch -exact -index 0 $straps($mname) $srect]
          set straps($mname) [lreplace $straps($mname) $i $i [list $nrect $new]]
          incr fixed
        }
      }
    }
    puts "cxp_pdn_via_ends: $short supply cuts short of their enclosure, $fixed straps carried on"
    return $short
  }
}

if {[info exists ::env(CXP_PDN_VIA_ENDS_REPORT)] && $::env(CXP_PDN_VIA_ENDS_REPORT)} {
  cxp_pdn_via_ends::run 1
} else {
  cxp_pdn_via_ends::run 0
  # a second pass must find nothing left
  if {[cxp_pdn_via_ends::run 1] != 0} {
    error "cxp_pdn_via_ends: supply cuts still short after the straps were carried on"
  }
}
