# ---------------------------------------------------------------------------
# cxp_slice.toml  Tag slice sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/cxp_slice.limits.toml"
design  = "designs/cxp_slice.json"

[files]
synth = "build/flow/cxp_slice/results/asap7/cxp_slice/base/1_synth.v"
odb   = "build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.odb"
gds   = "build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cxp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cxp_slice_shift.sdc"]

# macros of the whole-chip bench
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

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
