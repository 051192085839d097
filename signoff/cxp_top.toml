# ---------------------------------------------------------------------------
# cxp_top.toml  Top-level sign-off configuration
# ---------------------------------------------------------------------------

include  = "signoff/cxp_top.limits.toml"
design   = "design.json"
patience = 4

# Database under judgement; make top-close extracts its stages with -D
[vars]
top_odb = "build/flow/cxp_top/results/asap7/cxp_top/base/6_final.odb"

[files]
synth = "build/flow/cxp_top/results/asap7/cxp_top/base/1_synth.v"
odb   = "$top_odb"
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

# Zero and ignored fields of the fabric and link messages, and the bus bits
# that no register uses
[[allow]]
what   = "constant_output"
reason = "bits 63:39 of a snoop response and bits 7:3 and 127:56 of a transmitted link message are 0 (interface sections 3.3 and 4.1)"
names  = [
  "fab_snp_rsp_data[39]", "fab_snp_rsp_data[40]", "fab_snp_rsp_data[41]",
  "fab_snp_rsp_data[42]", "fab_snp_rsp_data[43]", "fab_snp_rsp_data[44]",
  "fab_snp_rsp_data[45]", "fab_snp_rsp_data[46]", "fab_snp_rsp_data[47]",
  "fab_snp_rsp_data[48]", "fab_snp_rsp_data[49]", "fab_snp_rsp_data[50]",
  "fab_snp_rsp_data[51]", "fab_snp_rsp_data[52]", "fab_snp_rsp_data[53]",
  "fab_snp_rsp_data[54]", "fab_snp_rsp_data[55]", "fab_snp_rsp_data[56]",
  "fab_snp_rsp_data[57]", "fab_snp_rsp_data[58]", "fab_snp_rsp_data[59]",
  "fab_snp_rsp_data[60]", "fab_snp_rsp_data[61]", "fab_snp_rsp_data[62]",
  "fab_snp_rsp_data[63]", "lnk_tx_data[3]", "lnk_tx_data[4]",
  "lnk_tx_data[5]", "lnk_tx_data[6]", "lnk_tx_data[7]", "lnk_tx_data[56]",
  "lnk_tx_data[57]", "lnk_tx_data[58]", "lnk_tx_data[59]", "lnk_tx_data[60]",
  "lnk_tx_data[61]", "lnk_tx_data[62]", "lnk_tx_data[63]", "lnk_tx_data[64]",
  "lnk_tx_data[65]", "lnk_tx_data[66]", "lnk_tx_data[67]", "lnk_tx_data[68]",
  "lnk_tx_data[69]", "lnk_tx_data[70]", "lnk_tx_data[71]", "lnk_tx_data[72]",
  "lnk_tx_data[73]", "lnk_tx_data[74]", "lnk_tx_data[75]", "lnk_tx_data[76]",
  "lnk_tx_data[77]", "lnk_tx_data[78]", "lnk_tx_data[79]", "lnk_tx_data[80]",
  "lnk_tx_data[81]", "lnk_tx_data[82]", "lnk_tx_data[83]", "lnk_tx_data[84]",
  "lnk_tx_data[85]", "lnk_tx_data[86]", "lnk_tx_data[87]", "lnk_tx_data[88]",
  "lnk_tx_data[89]", "lnk_tx_data[90]", "lnk_tx_data[91]", "lnk_tx_data[92]",
  "lnk_tx_data[93]", "lnk_tx_data[94]", "lnk_tx_data[95]", "lnk_tx_data[96]",
  "lnk_tx_data[97]", "lnk_tx_data[98]", "lnk_tx_data[99]",
  "lnk_tx_data[100]", "lnk_tx_data[101]", "lnk_tx_data[102]",
  "lnk_tx_data[103]", "lnk_tx_data[104]", "lnk_tx_data[105]",
  "lnk_tx_data[106]", "lnk_tx_data[107]", "lnk_tx_data[108]",
  "lnk_tx_data[109]", "lnk_tx_data[110]", "lnk_tx_data[111]",
  "lnk_tx_data[112]", "lnk_tx_data[113]", "lnk_tx_data[114]",
  "lnk_tx_data[115]", "lnk_tx_data[116]", "lnk_tx_data[117]",
  "lnk_tx_data[118]", "lnk_tx_data[119]", "lnk_tx_data[120]",
  "lnk_tx_data[121]", "lnk_tx_data[122]", "lnk_tx_data[123]",
  "lnk_tx_data[124]", "lnk_tx_data[125]", "lnk_tx_data[126]",
  "lnk_tx_data[127]"
]

[[allow]]
what   = "unread_input"
reason = "reserved fields of the snoop request and fill notice are ignored (interface sections 3.1 and 3.2); only HTRANS[1] tells a transfer from idle or busy, and only write data bits 0 and 3 reach a register (interface section 7)"
names  = [
  "ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[4]",
  "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]",
  "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
  "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
  "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "fab_fill_data[42]",
  "fab_fill_data[43]", "fab_fill_data[44]", "fab_fill_data[45]",
  "fab_fill_data[46]", "fab_fill_data[47]", "fab_fill_data[48]",
  "fab_fill_data[49]", "fab_fill_data[50]", "fab_fill_data[51]",
  "fab_fill_data[52]", "fab_fill_data[53]", "fab_fill_data[54]",
  "fab_fill_data[55]", "fab_fill_data[56]", "fab_fill_data[57]",
  "fab_fill_data[58]", "fab_fill_data[59]", "fab_fill_data[60]",
  "fab_fill_data[61]", "fab_fill_data[62]", "fab_fill_data[63]",
  "fab_snp_req_data[41]", "fab_snp_req_data[42]", "fab_snp_req_data[43]",
  "fab_snp_req_data[44]", "fab_snp_req_data[45]", "fab_snp_req_data[46]",
  "fab_snp_req_data[47]", "fab_snp_req_data[84]", "fab_snp_req_data[85]",
  "fab_snp_req_data[86]", "fab_snp_req_data[87]", "fab_snp_req_data[88]",
  "fab_snp_req_data[89]", "fab_snp_req_data[90]", "fab_snp_req_data[91]",
  "fab_snp_req_data[92]", "fab_snp_req_data[93]", "fab_snp_req_data[94]",
  "fab_snp_req_data[95]"
]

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

# ===========================================================================
# Area and power of the top's own cells
# ===========================================================================

# Release 1.0.2 closed the top with 10,114 placed instances and 5.153 mW of
# its own at TT (power_mw less the partitions' runs). The recovered hold and
# delay cells must show in the instances. The own power may not rise above
# release 1.0.2's, since the port taps' clock network takes back what the
# hold cells gave (runs/recovery-1.1.rst); 0.007 mW allow for the top's
# rebuild at another thread count.
[[goal]]
figure = "placed_cells"
max    = 9950

[[goal]]
figure = "top_own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 5.16
