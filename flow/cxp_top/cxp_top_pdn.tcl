# ---------------------------------------------------------------------------
# cxp_top_pdn.tcl  Top grid on M7 over the partitions
# ---------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------

# M7 covers the whole die and is the top's supply pin layer. M5 and M6 only
# survive in the west strip, the spine and the southeast corner, because the
# partitions obstruct M1 to M6 and pdngen cuts the straps there.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4  -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default M6 to M7 via array puts its cuts 34 nm apart, below the 45 nm
# that the DRC deck wants, so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# The partitions' supply pins are their M6 straps. The top's M7 straps run
# over them and are joined by vias only. The halo ends the top's lower
# straps 0.6 um short of each partition, since their cut ends stood beside
# the slices' M5 signal pins at the spine edge.
define_pdn_grid -macro -name partitions -cells {cxp_slice cxp_tracker} \
  -voltage_domains CORE -halo {0.6 0.6 0.6 0.6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
