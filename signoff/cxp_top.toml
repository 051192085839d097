# ---------------------------------------------------------------------------
# cxp_top.toml  Top-level sign-off configuration
# ---------------------------------------------------------------------------

include  = "signoff/cxp_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/cxp_top/results/asap7/cxp_top/base/1_synth.v"
odb   = "build/flow/cxp_top/results/asap7/cxp_top/base/6_final.odb"
gds   = "build/flow/cxp_top/results/asap7/cxp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cxp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cxp_top_shift.sdc"]

# macros and hardened partitions
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "cxp_slice"
lef  = "build/flow/views/cxp_slice.lef"
gds  = "build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.gds"
lib  = { slow = "build/flow/views/cxp_slice_slow.lib", typical = "build/flow/views/cxp_slice_typical.lib", fast = "build/flow/views/cxp_slice_fast.lib" }

[[macro]]
name = "cxp_tracker"
lef  = "build/flow/views/cxp_tracker.lef"
gds  = "build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.gds"
lib  = { slow = "build/flow/views/cxp_tracker_slow.lib", typical = "build/flow/views/cxp_tracker_typical.lib", fast = "build/flow/views/cxp_tracker_fast.lib" }

# reset pin
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and enters through the two-flop synchronizer cxp_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the pin drives the reset pipeline directly, so the tester controls reset"

# scan chains
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis; the RTL ties scan_out low"

# Test ports: scan_en and scan_in cross 180 um to the partitions' pins, whose
# input budget is half the period, and a partition's scan_out arrives within
# 30% before it crosses back.
[[timing.port]]
name      = "scan_in*"
input_pct = [0, 20]

[[timing.port]]
name      = "scan_en"
input_pct = [0, 20]

[[timing.port]]
name      = "test_mode"
input_pct = [0, 20]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 30]

# Shift mode keeps the functional budgets as shares of its 10 ns period.
[[timing.port]]
name       = "fab_*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "lnk_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "ahb_*"
modes      = ["shift"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_pct = [0, 20]

# drivers and loads of the neighbours
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10
