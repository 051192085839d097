# ---------------------------------------------------------------------------
# cxp_tracker_1ghz.toml  Tracker sign-off, 1.0 GHz revision
# ---------------------------------------------------------------------------

include = "signoff/cxp_tracker.limits.toml"
design  = "designs/cxp_tracker.json"

# ECO round under judgement; make eco-cxp_tracker copies the last one to final
[vars]
round = "final"

[files]
synth = "build/eco/cxp_tracker/start/1_synth.v"
odb   = "build/eco/cxp_tracker/$round/6_final.odb"
gds   = "build/eco/cxp_tracker/$round/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cxp_tracker_1ghz_func.sdc"]

# Scan shift runs at 10 ns in both revisions
[[mode]]
name = "shift"
sdc  = ["constraints/cxp_tracker_shift.sdc"]

# ===========================================================================
# Clock
# ===========================================================================

# The locked catch-all keeps its setup uncertainty of 31.3 ps
[[timing.clock]]
name      = "clk"
modes     = ["func"]
period_ns = 1.0

# ===========================================================================
# Frozen 960 MHz database
# ===========================================================================

# The start is the routed 960 MHz tracker, copied by make eco-cxp_tracker
# from the flow's results together with its synthesized netlist.
[frozen]
start = "build/eco/cxp_tracker/start/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# macros of the whole-chip bench
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Zero and ignored fields of the link messages
[[allow]]
what   = "constant_output"
reason = "bits 7:3 and 127:56 of a transmitted link message are 0 (interface section 4.1)"
names  = [
  "lnk_tx_data[3]", "lnk_tx_data[4]", "lnk_tx_data[5]", "lnk_tx_data[6]",
  "lnk_tx_data[7]", "lnk_tx_data[56]", "lnk_tx_data[57]", "lnk_tx_data[58]",
  "lnk_tx_data[59]", "lnk_tx_data[60]", "lnk_tx_data[61]", "lnk_tx_data[62]",
  "lnk_tx_data[63]", "lnk_tx_data[64]", "lnk_tx_data[65]", "lnk_tx_data[66]",
  "lnk_tx_data[67]", "lnk_tx_data[68]", "lnk_tx_data[69]", "lnk_tx_data[70]",
  "lnk_tx_data[71]", "lnk_tx_data[72]", "lnk_tx_data[73]", "lnk_tx_data[74]",
  "lnk_tx_data[75]", "lnk_tx_data[76]", "lnk_tx_data[77]", "lnk_tx_data[78]",
  "lnk_tx_data[79]", "lnk_tx_data[80]", "lnk_tx_data[81]", "lnk_tx_data[82]",
  "lnk_tx_data[83]", "lnk_tx_data[84]", "lnk_tx_data[85]", "lnk_tx_data[86]",
  "lnk_tx_data[87]", "lnk_tx_data[88]", "lnk_tx_data[89]", "lnk_tx_data[90]",
  "lnk_tx_data[91]", "lnk_tx_data[92]", "lnk_tx_data[93]", "lnk_tx_data[94]",
  "lnk_tx_data[95]", "lnk_tx_data[96]", "lnk_tx_data[97]", "lnk_tx_data[98]",
  "lnk_tx_data[99]", "lnk_tx_data[100]", "lnk_tx_data[101]",
  "lnk_tx_data[102]", "lnk_tx_data[103]", "lnk_tx_data[104]",
  "lnk_tx_data[105]", "lnk_tx_data[106]", "lnk_tx_data[107]",
  "lnk_tx_data[108]", "lnk_tx_data[109]", "lnk_tx_data[110]",
  "lnk_tx_data[111]", "lnk_tx_data[112]", "lnk_tx_data[113]",
  "lnk_tx_data[114]", "lnk_tx_data[115]", "lnk_tx_data[116]",
  "lnk_tx_data[117]", "lnk_tx_data[118]", "lnk_tx_data[119]",
  "lnk_tx_data[120]", "lnk_tx_data[121]", "lnk_tx_data[122]",
  "lnk_tx_data[123]", "lnk_tx_data[124]", "lnk_tx_data[125]",
  "lnk_tx_data[126]", "lnk_tx_data[127]"
]

[[allow]]
what   = "unread_input"
reason = "bits 7:4 and 127:16 of a received link message are ignored (interface section 4.2)"
names  = [
  "lnk_rx_data[4]", "lnk_rx_data[5]", "lnk_rx_data[6]", "lnk_rx_data[7]",
  "lnk_rx_data[16]", "lnk_rx_data[17]", "lnk_rx_data[18]", "lnk_rx_data[19]",
  "lnk_rx_data[20]", "lnk_rx_data[21]", "lnk_rx_data[22]", "lnk_rx_data[23]",
  "lnk_rx_data[24]", "lnk_rx_data[25]", "lnk_rx_data[26]", "lnk_rx_data[27]",
  "lnk_rx_data[28]", "lnk_rx_data[29]", "lnk_rx_data[30]", "lnk_rx_data[31]",
  "lnk_rx_data[32]", "lnk_rx_data[33]", "lnk_rx_data[34]", "lnk_rx_data[35]",
  "lnk_rx_data[36]", "lnk_rx_data[37]", "lnk_rx_data[38]", "lnk_rx_data[39]",
  "lnk_rx_data[40]", "lnk_rx_data[41]", "lnk_rx_data[42]", "lnk_rx_data[43]",
  "lnk_rx_data[44]", "lnk_rx_data[45]", "lnk_rx_data[46]", "lnk_rx_data[47]",
  "lnk_rx_data[48]", "lnk_rx_data[49]", "lnk_rx_data[50]", "lnk_rx_data[51]",
  "lnk_rx_data[52]", "lnk_rx_data[53]", "lnk_rx_data[54]", "lnk_rx_data[55]",
  "lnk_rx_data[56]", "lnk_rx_data[57]", "lnk_rx_data[58]", "lnk_rx_data[59]",
  "lnk_rx_data[60]", "lnk_rx_data[61]", "lnk_rx_data[62]", "lnk_rx_data[63]",
  "lnk_rx_data[64]", "lnk_rx_data[65]", "lnk_rx_data[66]", "lnk_rx_data[67]",
  "lnk_rx_data[68]", "lnk_rx_data[69]", "lnk_rx_data[70]", "lnk_rx_data[71]",
  "lnk_rx_data[72]", "lnk_rx_data[73]", "lnk_rx_data[74]", "lnk_rx_data[75]",
  "lnk_rx_data[76]", "lnk_rx_data[77]", "lnk_rx_data[78]", "lnk_rx_data[79]",
  "lnk_rx_data[80]", "lnk_rx_data[81]", "lnk_rx_data[82]", "lnk_rx_data[83]",
  "lnk_rx_data[84]", "lnk_rx_data[85]", "lnk_rx_data[86]", "lnk_rx_data[87]",
  "lnk_rx_data[88]", "lnk_rx_data[89]", "lnk_rx_data[90]", "lnk_rx_data[91]",
  "lnk_rx_data[92]", "lnk_rx_data[93]", "lnk_rx_data[94]", "lnk_rx_data[95]",
  "lnk_rx_data[96]", "lnk_rx_data[97]", "lnk_rx_data[98]", "lnk_rx_data[99]",
  "lnk_rx_data[100]", "lnk_rx_data[101]", "lnk_rx_data[102]",
  "lnk_rx_data[103]", "lnk_rx_data[104]", "lnk_rx_data[105]",
  "lnk_rx_data[106]", "lnk_rx_data[107]", "lnk_rx_data[108]",
  "lnk_rx_data[109]", "lnk_rx_data[110]", "lnk_rx_data[111]",
  "lnk_rx_data[112]", "lnk_rx_data[113]", "lnk_rx_data[114]",
  "lnk_rx_data[115]", "lnk_rx_data[116]", "lnk_rx_data[117]",
  "lnk_rx_data[118]", "lnk_rx_data[119]", "lnk_rx_data[120]",
  "lnk_rx_data[121]", "lnk_rx_data[122]", "lnk_rx_data[123]",
  "lnk_rx_data[124]", "lnk_rx_data[125]", "lnk_rx_data[126]",
  "lnk_rx_data[127]"
]

# scan chains
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis; the RTL ties scan_out low"

# Partition port budgets: every pin faces a top-level register or repeater in
# the spine, so half the period is left for the top's wire into the partition
# and 30% for the partition's own output path.
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# Power of the workload at the revision's period
[power]
workload = "test=workload +period_ns=1.0"

# ===========================================================================
# Targets of the revision
# ===========================================================================

# Instances added, removed, resized and moved, as a share of the start's
# placed instances (the final count less the added plus the removed)
[[goal]]
figure = "eco_touched_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 4

[[goal]]
figure = "period_ns"
max    = 1.0
