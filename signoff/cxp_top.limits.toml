# cxp_top: top level with four slices and the tracker
kind = "block"
kit = "asap7"
cells = 20000                      # twice the top's own 10,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% rail budget; each partition takes the rest

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# scan shift first, so that the functional entry below stays the catch-all
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
period_ns = 1.0416                 # 960 MHz
uncertainty_ns = [0.008, 0.0313]   # hold 8 ps, setup 3% of the period

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# sustained workload and uncontended miss latency
[[goal]]
figure = "bench_snoop_rate_pct"
min = 98

[[goal]]
figure = "bench_update_rate_pct"
min = 98

[[goal]]
figure = "bench_miss_latency_cycles"
max = 10

# die around four slices, the tracker, 12 um channels and the keep-out (251.262 x 359.64 um)
[[goal]]
figure = "die_area_um2"
max = 90370
