# ---------------------------------------------------------------------------
# cxp_slice_1ghz.toml  Tag slice sign-off, 1.0 GHz revision
# ---------------------------------------------------------------------------

include = "signoff/cxp_slice.limits.toml"
design  = "designs/cxp_slice.json"

# ECO round under judgement; make eco-cxp_slice copies the last one to final
[vars]
round = "final"

[files]
synth = "build/eco/cxp_slice/start/1_synth.v"
odb   = "build/eco/cxp_slice/$round/6_final.odb"
gds   = "build/eco/cxp_slice/$round/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cxp_slice_1ghz_func.sdc"]

# Scan shift runs at 10 ns in both revisions
[[mode]]
name = "shift"
sdc  = ["constraints/cxp_slice_shift.sdc"]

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

# The start is the routed 960 MHz slice, copied by make eco-cxp_slice from
# the flow's results together with its synthesized netlist.
[frozen]
start = "build/eco/cxp_slice/start/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# ===========================================================================
# Macros, scan and ports as in the 960 MHz revision
# ===========================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis; the RTL ties scan_out low"

# Power of the workload at the revision's period
[power]
workload = "test=workload +period_ns=1.0"

[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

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
