# ---------------------------------------------------------------------------
# cxp_layout_image.tcl  Placement picture of a partition
# ---------------------------------------------------------------------------

# Run with openroad -gui and QT_QPA_PLATFORM=offscreen. CXP_IMAGE_ODB names
# the database, CXP_IMAGE_PATH the PNG, and CXP_IMAGE_GROUPS a list of
# instance name patterns, one highlight colour for each.

read_db $::env(CXP_IMAGE_ODB)
set block [ord::get_db_block]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Module highlights
set group 0
foreach patterns $::env(CXP_IMAGE_GROUPS) {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name $group
        break
      }
    }
  }
  incr group
}

gui::fit
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 700.0}] $::env(CXP_IMAGE_PATH)
