# ---------------------------------------------------------------------------
# cxp_top_views.tcl  Liberty and LEF abstracts of one partition
# ---------------------------------------------------------------------------

# One session per corner. With two corners loaded, write_timing_model gives
# the fast view the slow clock-to-output, which hides hold misses at the top.
set design  $::env(VIEW_DESIGN)
set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The SDC has no set_driving_cell: write_timing_model would count the clock
# port's driver into every arc.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

write_timing_model -library_name ${design}_${corner} -cell_name $design \
  $out_dir/${design}_${corner}.lib

if {$::env(VIEW_LEF) == 1} {
  write_abstract_lef -bloat_occupied_layers $out_dir/${design}.lef
}
