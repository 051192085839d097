# cxp_tracker: link message tracker partition
kind = "block"
kit = "asap7"
cells = 40000                      # twice the planned 20,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% rail budget; the top takes the rest

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0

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

# outline at 52% utilization (23.328 x 170.1 um)
[[goal]]
figure = "die_area_um2"
max = 3970
