# ---------------------------------------------------------------------------
# round2.tcl  Top level ECO round 2, sizing on the AHB paths and flat misses
# ---------------------------------------------------------------------------

# In the whole run of 83afaed round 1 left seven AHB read-data registers
# up to 10.9 ps short at 1000 ps, every cell on their paths SLVT already.
# Those paths start at the AHB inputs and end on the east tap's registers,
# which the clock tree step estimated late, so its hold repair put two
# buffers on each. Routed, the east tap is about 40 ps early and the
# buffers only cost setup. The resizer sizes cells on the failing paths,
# the moved cells' neighbours are legalized and their nets routed again,
# and the closing passes then judge hold. The resizer's buffer removal
# (-sequence unbuffer) crashed on this database (signal 11 in
# estimateSlewsAfterBufferRemoval), so the buffers stay.
#
# The resizer sees only the top's own timing, where the partitions are
# their views. Flat timing counts the port budgets from the mean of every
# register of the die and misses some paths that pass here: in the whole
# run of ffb7128 the fabric valid inputs reached the slots' clock-gate
# enables 1.7 to 6.8 ps late flat at SS, every cell on the way SLVT
# already. The closing stage's Vt swaps could only take the clock gates to
# SLVT, which the revision may not (it keeps the 960 MHz clock tree). So
# the round also sizes the cells on the paths of round 1's flat setup
# misses (eco_flat_setup_sizing in setup_swaps.tcl), as far as each path
# needs.
source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl
source $::env(ECO_COMMON_DIR)/setup_swaps.tcl

eco_report start
set before [eco_snapshot]

# Sizing
repair_timing -setup -sequence sizeup -setup_margin 8 -skip_last_gasp \
  -max_passes 200 -verbose
read_spef -corner WC $::env(ECO_PARASITICS)/SS.spef
eco_report repaired

# Sizing on round 1's flat setup misses
eco_flat_setup_sizing 8 $::env(ECO_TIMING_DIR)
eco_report flat

set changes [eco_changes $before]
utl::report "ECO resized [llength [dict get $changes resized]], added [llength [dict get $changes added]],\
 removed [llength [dict get $changes removed]]"
if {[llength [dict get $changes added]] > 0} {
  utl::error ECO 31 "Repair added cells"
}

# Legalization, routing and output
eco_finish $before $eco_out 5
eco_report routed
report_checks -path_delay max -group_path_count 30 -format end > $eco_out/setup_end.rpt
eco_write $eco_out
