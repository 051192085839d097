# ---------------------------------------------------------------------------
# cxp_top_views.tcl  Liberty and LEF abstracts of one level
# ---------------------------------------------------------------------------

# One session per corner. With two corners loaded, write_timing_model gives
# the fast view the slow clock-to-output, which hides hold misses above.
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The SDC has no set_driving_cell: write_timing_model would count the clock
# port's driver into every arc.
set spef $::env(VIEW_SPEF)
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed database without a SPEF from its final stage is extracted here,
# with the platform's rules, and the SPEF is kept beside the view.
if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  if {![file exists $spef]} {
    set spef [file rootname $::env(VIEW_OUT)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_clock_min_period

write_timing_model -library_name ${design}_${corner} -cell_name $design $::env(VIEW_OUT)

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
