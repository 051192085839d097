# ---------------------------------------------------------------------------
# cxp_pdn_partition.tcl  Partition power grid, M1 rails to M6 pins
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Standard cell grid
# ===========================================================================

# The M6 straps are the partition's supply pins, which the top reaches from
# its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# M1 rails. M2 repeats them, as in the kit's own grid, so that the via stack
# up to M5 lands on a routing layer.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 runs north-south across the macros' M4 supply bars, M6 east-west.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===========================================================================
# Macros
# ===========================================================================

# The core straps pass over the macros, whose obstructions end at M4, and
# this grid drops the vias from M5 onto their M4 supply bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
