# ---------------------------------------------------------------------------
# level_export.tcl  Netlist or parasitic estimate of one level
# ---------------------------------------------------------------------------

foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(EXPORT_ODB)

# Netlist without supplies, as flat timing links it
if {$::env(EXPORT_VERILOG) ne ""} {
  write_verilog $::env(EXPORT_VERILOG)
}

# Placement estimate. The clock nets take the platform's clock wire RC, so
# the level's own SDC is read first.
if {$::env(EXPORT_SPEF) ne ""} {
  read_sdc $::env(EXPORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}
