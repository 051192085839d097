# ---------------------------------------------------------------------------
# clock_wires.tcl  Cells, layers and lengths of the top's clock nets
# ---------------------------------------------------------------------------

read_db $::env(CLOCK_WIRES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc register_master {name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]
}

proc layer_lengths {net} {
  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list $lengths $vias] }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch $op {
      0 - 1 - 2 - 3 { set previous "" }
      4 - 5 {
        set point [$decoder getPoint]
        if {[llength $point] > 2} { set point [lrange $point end-1 end] }
        set layer [[$decoder getLayer] getName]
        if {$previous ne ""} {
          lassign $previous x y
          lassign $point px py
          dict incr lengths $layer [expr {abs($px - $x) + abs($py - $y)}]
        }
        set previous $point
      }
      6 { dict incr vias [[[$decoder getVia] getBottomLayer] getName] }
      7 { dict incr vias [[[$decoder getTechVia] getBottomLayer] getName] }
    }
  }
  return [list $lengths $vias]
}

# ===========================================================================
# Clock network from the clock port
# ===========================================================================

set nets_out  [open $::env(CLOCK_WIRES_OUT).nets w]
set cells_out [open $::env(CLOCK_WIRES_OUT).cells w]
puts $nets_out [join {net depth driver driver_master sinks hpwl_um routed_um M2 M3 M4 M5 M6 M7 vias ndr} "\t"]
puts $cells_out [join {cell master x_um y_um orient status input_net output_net} "\t"]

set frontier [list [[$block findBTerm clk] getNet]]
set seen [dict create]
set depth 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver "port"
    set driver_master "-"
    set sinks 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set inst_box [$inst getBBox]
        set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
        set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver [$inst getName]
        set driver_master [[$inst getMaster] getName]
        continue
      }
      if {![$iterm isInputSignal]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [register_master [$master getName]]} {
        incr sinks
        continue
      }
      set output_net ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
          set output_net [[$out getNet] getName]
        }
      }
      lassign [$inst getLocation] lx ly
      puts $cells_out [join [list [$inst getName] [$master getName] \
        [format %.3f [expr {$lx / double($dbu)}]] [format %.3f [expr {$ly / double($dbu)}]] \
        [$inst getOrient] [$inst getPlacementStatus] [$net getName] $output_net] "\t"]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        lappend xs $x
        lappend ys $y
      }
    }
    set hpwl 0.0
    if {[llength $xs] > 0} {
      set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    }
    lassign [layer_lengths $net] lengths vias
    set total 0
    set row {}
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
      set total [expr {$total + $length}]
      lappend row [format %.2f [expr {$length / double($dbu)}]]
    }
    set via_text [join [lmap {layer count} $vias {string cat $layer ":" $count}] ,]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    puts $nets_out [join [list [$net getName] $depth $driver $driver_master $sinks \
      [format %.2f $hpwl] [format %.2f [expr {$total / double($dbu)}]] {*}$row \
      [expr {$via_text eq "" ? "-" : $via_text}] $rule_name] "\t"]
  }
  set frontier $next
  incr depth
}
close $nets_out
close $cells_out
utl::info FLW 90 "Clock wires: [dict size $seen] nets written to $::env(CLOCK_WIRES_OUT).nets."
