# Chaldene-CXP

Chaldene-CXP is a cross-die coherence proxy and snoop filter for one
die-to-die link of a server I/O die. It keeps shadow tags of every line that
the attached compute chiplet may hold, answers a snoop that misses them
locally and forwards only the hits over the link. It is implemented in ASAP7
at 960 MHz in three levels: four copies of the tag slice `cxp_slice`, the
link tracker `cxp_tracker` and the top `cxp_top`, with 18 SRAM macros.

![Routed top level](doc/images/cxp_top_routed.png)

The picture is the floorplan of the routed top, drawn by `make top-image`
from the final databases of every level: the four slices and the tracker
with their SRAM macros (grey) and cells (blue), the top's own cells
(orange), the spine between the slice rows, the channels and the hatched
keep-out in the northeast corner. Power straps are left out. It was drawn
from the final 960 MHz databases of the whole run of commit 6c423c1
(release 1.2); release 1.2.1's layout differs from those only in two
supply strap ends, which the picture does not draw.

## Status

Release 1.2.1 (tag `v1.2.1`, whole run of commit e345b73, record
`runs/top-via-ends.rst` section 4) is the current release. It is release
1.2 with the top's supply grid mended: release 1.2's top breaks the kit's
rule V5.M5.EN.1 at two V5 cuts at the north ends of two 24 nm M5 supply
straps between slice column 2 and the keep-out, which sign-off's sampled
drc did not show, and the top's grid step now carries such a strap on
past its last cut by the enclosure (`doc/plan.rst` section 12). Function,
netlists, timing and every other shape of the layout are release 1.2's.
The figures in the sections below are those of the whole run of e345b73
unless a section names another.

- `make signoff RECORD=1 THREADS=7` ran from a clean clone of e345b73,
  the partitions' sign-off runs before the tops', and gave SIGNOFF PASS at
  all six configurations; `lock` is not applicable in that clone, which
  has no lock beside it. `signoff run --release` at all six on its build,
  from a second clean clone of e345b73 beside the lock, gave SIGNOFF PASS
  with `lock` passed. Sign-off's drc with another draw of windows,
  `signoff run --only drc --seed 7`, passed at both tops of that build.
- Every level's final DEF and netlist of both revisions has release
  1.2's md5 sum, but for the two top DEFs, whose special nets differ in
  the two strap ends alone (record sections 3.2 and 4.1).
- Every own check passed in both revisions: `make via-enclosure` (every
  via cut of each level's final GDS, none short: 11,285,508 at the 960 MHz
  top, 11,285,817 at the 1.0 GHz top), scan shift simulation, four-state
  reset simulation, the reset runs from 1000 random starts on RTL and on
  both revisions' final netlists, flat timing, the clock report, the
  floorplan and target checks (the hold-cell target pending, below). Flat
  setup at SS is +0.1 ps (960 MHz) and +0.3 ps (1.0 GHz), flat hold at FF
  +3.7 and +3.8 ps.
- The 1.0 GHz rounds touched 108 of the top's instances (1.15%), with
  2.97% SLVT, and keep the 960 MHz top's clock tree.
- CI passes on e0a7e34, whose changes since are records and documents,
  from a clean clone with an empty HOME: 23 of 23 steps in 27 min 9 s,
  beside the two tops' release runs (6 jobs). CI on 90a6156 and 20c3673
  took 25 min 5 s and 30 min 0 s beside layout and sign-off runs, and
  on c56a893 28 min 54 s.

Open:

- The top holds 751 hold and delay cells at 960 MHz against the target of
  at most 300 (759 in release 1.1, 1,334 in release 1.0.2). The item is
  pending in `signoff/pending` with its cause: the fabric inputs' hold counts from a
  reference register whose clock path takes the early derate, so their
  registers would need to sit about 40 ps ahead of the mean at FF, which
  the 5% port-register window does not allow, and most scan hops lie inside
  the 15 ps margin that the timer correlation sets (`doc/plan.rst` 13.1).
- The 960 MHz closing stage of a clean run makes two passes (13 Vt swaps
  for flat setup on six AHB read-data paths, then 11 delay cells), where
  the target was none, and leaves flat setup at SS at +0.1 ps, since its
  swaps stop at zero. At 1.0 GHz the closing stage made one pass (6 Vt
  swaps, flat setup from -2.4 to +0.3 ps), where release 1.1's made none.
  Flat timing counts the inputs from the mean of every register of the
  die, about 20 ps after the top's own, so input paths need swaps that the
  top's own timing does not ask for (design review CL-11, CL-12).
- The global-route step's margin on register paths (15 ps) is under the
  rule of plan section 13.1 once the step times the clock on the fitted
  model (18 ps by its correlation), and the closing stage mends what it
  leaves (design review CL-10).
- The partitions' and the hand-off's Liberty views carry the latest
  clock-to-output at every corner (`write_timing_model`), so hold into a
  neighbour of a block is optimistic in any timing with these views. The
  views are written one corner a session, and the fast view holds fast
  delays (design review CL-5). The closing stages judge hold flat, and the
  chip team must do the same (`doc/integration.rst` section 11).
- The port registers' distance from the top's mean clock is within its
  5% window but close to it: the tracker's port registers lie 45.6 ps
  (960 MHz) and 45.8 ps (1.0 GHz) from the mean at SS, against 52.1 and
  50.0 ps (`make clock-report`).
- The tracker's bring-up window follows the reset pipeline, which is two
  edges shorter in test mode: with `test_mode` high a low sample of
  `lnk_link_up` from edge R-3 on counts. Functional operation holds
  `test_mode` at 0.
- Sign-off's drc judges the deck's rules in a sample of each die's
  windows only (188 of the top's 936, 36 of the slice's 180), so a rule
  broken elsewhere is not shown (pending row `drc.windows.all`, reason
  'tool:'). The own check `make via-enclosure` stands in for the via
  enclosure rules on two opposite sides on every cut of every level; the
  5 nm part of V1.M1.EN.1, the one-side enclosure rules and the deck's
  other rules are judged in the drawn windows only.
- CI has no timing with no other load since the via enclosure check
  joined it: every timing of 90a6156 to e0a7e34 lies between 25 and 30
  minutes, over the 20-minute budget (release 1.2's suite took 11 min
  without load).
- The testbench does not check the outputs at edges 1 to 4 of a reset that
  starts inside an earlier reset's initialization walk, where they are
  defined (0). The gate-level sweep holds no RTL assertion, so the units'
  checks run from random starts on RTL only, and the sweep varies the
  start state and not the testbench's traffic seed.

## Targets

The table gives each target against its measured figure in each revision
of release 1.2.1, from the whole run of e345b73 (own sign-off runs, release
runs and own checks). Figures of paths through the SRAMs rest on their
typical-only views with a 10% derate (estimates).

| Level | Outline (um) | Core (um) | Synthesized cells | Placed instances, routed |
|---|---|---|---|---|
| `cxp_slice` | 93.906 x 172.8 | 91.746 x 170.64 | 17,122 | 21,055 |
| `cxp_tracker` | 23.328 x 170.1 | 21.168 x 167.94 | 7,359 | 9,241 |
| `cxp_top` | 251.262 x 359.64, 40 x 40 keep-out | 251.262 x 358.56 | 6,542 including the 5 partitions | 9,414 own (closed) |

| Target | Required | 960 MHz | 1.0 GHz |
|---|---|---|---|
| Snoop rate, sustained workload | >= 98 per 100 cycles | 99 | 99 |
| Fill-notice rate, sustained workload | >= 98 per 100 cycles | 99 | 99 |
| Miss latency, uncontended | <= 10 cycles | 8 | 8 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | pass at every level | pass at every level |
| Coverage, lines and branches | >= 90% | pass at every level | pass at every level |
| Setup at SS, both modes, extracted | >= 0 | slice +8.9 ps, tracker +21.2 ps, top +16.6 ps | slice +7.0 ps, tracker +6.6 ps, top +8.4 ps |
| Hold at SS and FF, both modes | >= 0 | slice +3.8 ps, tracker +3.7 ps, top +4.2 ps (views) | slice +3.8 ps, tracker +3.9 ps, top +4.2 ps (views) |
| Flat timing across the levels | no violation | setup +0.1 ps; hold +20.3 ps SS, +3.7 ps FF | setup +0.3 ps; hold +20.3 ps SS, +3.8 ps FF |
| Port registers against the top's mean clock | within 5% of the period | 45.6 ps of 52.1 (SS), 16.6 ps (FF) | 45.8 ps of 50.0 (SS), 16.6 ps (FF) |
| Clock pin slew at TT | <= 60 ps | slice 23.9 ps, tracker 35.3 ps, top 31.8 ps | slice 23.9 ps, tracker 35.3 ps, top 31.8 ps |
| Instances touched by the ECO | <= 4% per level | none | slice 0.25%, tracker 0.02%, top 1.15% |
| SLVT cells per level | <= 35% | slice 2.8%, tracker 0.3%, top 2.0% | slice 3.0%, tracker 0.3%, top 3.0% |
| Utilization, routed | slice 54%, tracker 52% (+-2) | 55.9%, 51.8% | 55.9%, 51.8% |
| Channels between partitions | <= 12 um | 6 channels, 11.88 um at most | frozen (0 changes) |
| Placed instances | requirements' estimate 126,000; corrected plan 103,000 (+-5%) | 102,875 (-0.1%) | 102,875 |
| Hold and delay cells at the top | <= 300 | 751 (pending) | |
| Static IR drop per level | <= 1.5% | slice 0.37%, tracker 0.59%, top 0.54% | slice 0.39%, tracker 0.61%, top 0.56% |
| DRC, LVS | clean | pass at every level (DRC on a sample of windows; `--seed 7`'s draw at the top passes too) | pass at every level, likewise |
| Via enclosure on two opposite sides, every cut (`make via-enclosure`) | none short | pass at every level: top 11,285,508 cuts, slice 1,316,359, tracker 428,556 | pass at every level: top 11,285,817, slice 1,316,359, tracker 428,658 |
| Equivalence | proved | with the synthesized netlist, every level | with the 960 MHz synthesized netlist, every level |
| Scan chains, shift simulation | every chain shifts | pass, 40 chains, longest 492 flops | pass |
| Control outputs known after reset | every one, 4-state | pass | pass |
| Keep-out, pins, layers, chains | as planned | pass (`make check-floorplan`) | frozen in sign-off (0 changes) |

The requirements' estimate of 126,000 instances is corrected in the
specification (`doc/plan.rst` section 1) to the measured 103,000; no logic
is added to reach a size.

## Release 1.2.1

Release 1.2.1 mends the top's supply grid, and changes no function,
netlist, timing, outline or pin. What changed from 1.2:

| Change | Why | Record |
|---|---|---|
| The top's grid step carries a supply strap on past a via cut short of its M5 to M7 enclosure, and stops the flow if a short cut is left (`flow/common/cxp_pdn_via_ends.tcl`, commit 90a6156) | pdngen ended two 24 nm M5 straps north of slice column 2 at the far edge of the M6 strap that they meet, so each V5 cut there had 0 nm of M5 on the west, east and north sides (V5.M5.EN.1 at (211.02, 358.82) and (211.07, 358.44) um, both revisions) | `runs/top-via-ends.rst` sections 2 and 3 |
| `make via-enclosure` measures every via cut of each level's final GDS against the kit's enclosure rules on two opposite sides, in `make signoff` for both revisions and, on drawn layouts, in CI | sign-off's drc judges a sample of each die's windows, and its default draw passed release 1.2's top | section 1 |
| The whole run ran from one commit, e345b73, end to end | release 1.2's was laid out at 6c423c1 and finished at 9121ea7 | section 4 |

Its figures in `runs/signoff.csv` are release 1.2's at every
configuration (the whole run's own sign-off runs, with `--record`, left the file unchanged). The two top DEFs differ from release 1.2's in the
two strap ends, and so do the top's GDS files of the hand-off; its LEF,
Liberty, netlist and SPEF files are written from databases with release
1.2's cells and signal wires, and were not compared file by file with
release 1.2's hand-off, which the build does not keep.

## Release 1.2

Release 1.2 (tag `v1.2`) mends the tracker's link bring-up after a
reset and closes cases that the specification left open: `lnk_proxy_up`
rises once `lnk_link_up` has been sampled low at least once from the last
rising edge of `clk` at which `rst_n` is sampled low, as interface section
4.3 states. Its whole run was laid out at 6c423c1 and finished in the same
build at 9121ea7, which changes only `eco/common/apply_swaps.tcl`
(`runs/link-bringup-1.2.rst` section 5). Its top breaks V5.M5.EN.1 at two
cuts (release 1.2.1). What changed from 1.1:

| Change | Why | Record |
|---|---|---|
| The tracker keeps the last four samples of `lnk_link_up` in a register without reset and counts a low sample from the last edge that samples `rst_n` low (commit 7bbc6ad) | a low `lnk_link_up` at R-1 to R+2 was overwritten at the tracker's own last reset edge, R+3, and `lnk_proxy_up` never rose (design review CL-14) | `runs/link-bringup-1.2.rst` sections 1 to 3 |
| Testbench run `link_reset`, joined to the reset run | it fails on the RTL before the change, for every pattern with a low sample from R-1 to R+2 | section 3 |
| The tracker's setup repair leaves 10 ps (`SETUP_SLACK_MARGIN`) | the first whole run's tracker missed sign-off's setup by 0.6 ps on a path that the flow left at +3.4 ps | section 4 |
| An ECO round with an empty swap list keeps its input database | the new tracker met 1000 ps without a swap, and round 1 stopped | section 5.1 |
| Interface specification 2, 4.3, 5.3, 5.5, 6, 7 and 8 and plan sections 8.3 and 9 close the cases they left open or two-way | they could be read two ways | commit 3269745 |

The table below gives the figures that move, from the whole runs of
5977f72 (release 1.1) and 6c423c1 (release 1.2). Setup, hold, area and
power are sign-off's; power is at TT from the workload, the top's own part
(`top_own_power_mw`).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Tracker setup at SS, 960 MHz / 1.0 GHz | +15.7 / +8.5 ps | +21.2 / +6.6 ps |
| Tracker hold, 960 MHz / 1.0 GHz | +7.4 / +7.4 ps | +3.7 / +3.9 ps |
| Tracker cell area, 960 MHz | 1,251.7 um2 | 1,244.5 um2 |
| Tracker power at TT, 960 MHz / 1.0 GHz | 16.873 / 17.402 mW | 16.881 / 17.411 mW |
| Top setup at SS, 960 MHz / 1.0 GHz | +20.3 / +10.3 ps | +16.6 ps / +8.4 ps |
| Top hold, 960 MHz / 1.0 GHz | +5.1 / +5.1 ps | +4.2 ps / +4.2 ps |
| Top cell area, 960 MHz / 1.0 GHz | 1,350.3 / 1,350.8 um2 | 1,341.5 / 1,342.0 um2 |
| Top's own power at TT, 960 MHz / 1.0 GHz | 5.019 / 5.234 mW | 5.054 / 5.272 mW |
| Top's own instances, hold and delay cells | 9,474, 759 | 9,414, 751 |
| Closing stage, 960 MHz / 1.0 GHz | 3 passes / none | 2 passes / 1 pass |
| Instances touched at 1.0 GHz, SLVT | 0.95%, 2.91% | 1.15%, 2.97% |
| Flat setup at SS, 960 MHz / 1.0 GHz | +2.2 / +2.5 ps | +0.1 / +0.3 ps |
| Flat hold at FF, 960 MHz / 1.0 GHz | +3.8 / +3.8 ps | +3.7 / +3.8 ps |
| Sign-off, `--release` | SIGNOFF PASS, all six | SIGNOFF PASS, all six |

## Release 1.1

Release 1.1 recovers area and power at the top by a new clock structure of
the top (`doc/plan.rst` section 13.1). Registers that capture the fabric,
link and AHB inputs, and the registers behind them, hang on port taps
20 to 30 ps ahead of the top's mean at SS, so that the inputs' minimum delay
of 0 at the mean clock needs fewer delay cells. The clock step and global
route time the clock on a wire model fitted to the routed top, the clock
step repairs hold by path class with margins from a correlation of the
flow's timer with sign-off's, repairs the shift mode in a session of its
own and times paths out of the partitions flat before routing, and the
closing stages time flat at both corners. What changed from 1.0.2:

| Change | Why | Record |
|---|---|---|
| Port taps for the registers that capture the fabric, link and AHB inputs and for the registers behind them, balanced one buffer a pass | a 0 ps minimum input delay at the mean needs the capture ahead of the mean; the fabric input registers were clocked up to 29 ps after it | `runs/recovery-1.1.rst` sections 1 to 5 |
| The clock step and global route time the tree's inner nets on a wire model fitted to the routed top | the clock step read the east tap 58 ps late, and the global routes put the registers' clock 14 to 49 ps late at FF | `runs/top-clock-model.rst`, record section 6 |
| Hold margins by path class from a correlation of the flow's timer with sign-off's, data inputs repaired apart | one margin of 15 ps rested on the views' difference, which the flat pass removes | `runs/top-timer-correlation.rst` |
| Shift-mode hold repaired from the shift SDC in a session of its own | pads were placed by chain number and by name | record section 1 |
| Paths out of the partitions timed flat at FF before routing | the closing stage mended 73 slice response paths after routing | record section 1 |
| Cells over a partition set just outside it before every legalization | repeaters over the partitions were legalized up to 95 um away | record section 1 |
| The closing stages time flat at SS too, swap along each flat miss's own path (a slot's clock gate to SLVT last), and end with flat hold at FF of at least +3.0 ps | flat setup failed at the port taps' clock gates, and flat hold stopped at +0.3 ps | record sections 9, 13 and 14 |
| Simulation models of the clock gate in SLVT and LVT | the scan trace could not build on a top with an SLVT clock gate | record section 14 |
| Only the 960 MHz closing stage may swap a clock gate; the 1.0 GHz revision's databases are timed flat, and its second round sizes the cells on the first round's flat setup miss paths | the 1.0 GHz stage took four slot clock gates to SLVT and failed sign-off's frozen clock tree check | record sections 15.3, 16 and 17, design review CL-13 |

The table below gives the top's figures before and after, from the whole
runs of 968f624 (release 1.0.2) and 5977f72 (release 1.1). Power is
sign-off's at TT from the workload, the top's own part
(`top_own_power_mw`, the top's run less the partitions' own runs, which
are unchanged); two sign-off runs of one database gave the same power
(`runs/top-baseline-1.0.2.rst` section 5). Setup, hold, area and power at the top are sign-off's,
from the `--release` runs on the build of 5977f72 (record section 17); the
closing-stage and flat figures are the whole run's.

| Figure | Release 1.0.2 | Release 1.1 | Change |
|---|---|---|---|
| Hold and delay cells, 960 MHz | 1,334 | 759 | -575 (-43%) |
| Own instances, 960 MHz | 10,114 | 9,474 | -640 (-6.3%) |
| Cell area, 960 MHz | 1,395.4 um2 | 1,350.3 um2 | -45.1 um2 (-3.2%) |
| Cell area, 1.0 GHz | 1,395.5 um2 | 1,350.8 um2 | -44.7 um2 (-3.2%) |
| Top's own power at TT, 960 MHz | 5.153 mW | 5.019 mW | -0.134 mW (-2.6%) |
| Top's own power at TT, 1.0 GHz | 5.372 mW | 5.234 mW | -0.138 mW (-2.6%) |
| Setup at SS, 960 MHz / 1.0 GHz | +8.5 / +8.2 ps | +20.3 / +10.3 ps | |
| Hold, worst of modes and corners, 960 MHz / 1.0 GHz | +12.5 / +12.5 ps | +5.1 / +5.1 ps | |
| Instances touched at 1.0 GHz, SLVT | 1.24%, 3.02% | 0.95%, 2.91% | |
| Closing stage, 960 MHz | 2 passes, 98 cells | 3 passes, 13 swaps and 75 cells | |
| Sign-off, `--release` | SIGNOFF PASS, all six | SIGNOFF PASS, all six | |
| Flat setup at SS, 960 MHz / 1.0 GHz | +22.3 / +9.1 ps | +2.2 / +2.5 ps | |
| Flat hold at FF, 960 MHz / 1.0 GHz | +3.8 / +2.8 ps | +3.8 / +3.8 ps | |

## Release 1.0.2

Release 1.0.2 corrects the testbench and the RTL units' simulation checks
under a random power-up state, makes the random-start sweep of the reset
runs a check of the project, and extends the ECO target check. It changes
no layout, view or constraint. What changed from 1.0.1:

| Change | Why | Record |
|---|---|---|
| The testbench reads every output only from the edge after which the interface defines it, and checks it from that edge, at power-up too | `bring_up` read `lnk_proxy_up` before edge 5 and timed out from 31 of 1001 gate-level starts (design review CL-6) | `runs/reset-sweep.rst` |
| Every RTL unit's simulation checks arm once its reset has been asserted for 4 cycles, and the request unit checks the length of every later reset | the checks armed on a power-up reset pulse, or not at all, and failed from 590 of 1001 RTL starts (CL-7) | `runs/reset-sweep.rst` |
| `make reset-sweep` runs both reset runs from 1000 random starts and all ones on RTL and on the final netlists of both revisions in `make signoff`, and 300 RTL starts in CI | the requirements ask for each reset from a random start state | `runs/reset-sweep.rst` |
| The ECO target check holds every macro and partition instance to its start location, orientation, master and status in every round | it compared standard cells only (CL-8) | `runs/reset-sweep.rst` |

The figures of release 1.0.1 below stand for 1.0.2 as well: the run of
968f624 left `runs/signoff.csv` unchanged, and every level's synthesized
netlist, final DEF and netlist of both revisions, and every hand-off file
but for its time stamps, equal release 1.0.1's (`runs/reset-sweep.rst`
section 5).

## Release 1.0.1

Release 1.0.1 rebuilds and signs off from a clean checkout in any checkout
path and process environment, where release 1.0 did not. It changes no
function, outline, pin, constraint or target. What changed from 1.0:

| Change | Why | Record |
|---|---|---|
| The clock tree steps no longer run `optimize_mirroring` after repair | its result followed the process environment, so a rebuild elsewhere differed from the slice's tree on | `runs/rebuild-environment.rst` |
| The closing stage and every ECO round time one mode and corner a session on sign-off's own extraction, SPEF before SDC, and fail with the endpoints while a miss is left | `repair_timing -hold` reported a hold fix that it had not made | `runs/eco-stage-timing.rst` |
| The top's clock tree step places its leaf drivers and orders each chain by arrival | the closing stage moved a leaf driver after routing, and a chain hop crossed 108 ps of skew | `runs/signoff-9f63224.rst` |
| The top's closing stages also time hold flat at FF and mend the top's endpoints | the partitions' views hide hold into the top (design review CL-5) | `runs/signoff-47ad5f1.rst` |
| The 1.0 GHz top gets a second round that sizes the AHB read-data paths | Vt swaps alone left them 10.6 ps short | `runs/eco-cxp_top-round1.rst` |

It delivers both revisions of `cxp_top` (960 MHz and 1.0 GHz) with their
partitions, as `make handoff` writes them under `build/handoff/960` and
`build/handoff/1ghz`: GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF
at SS and FF, and the SDC of each mode. The hand-off note is
`doc/integration.rst`. The md5 sums of every level's final DEF and netlist
are listed in the run record, so that a rebuild can be compared without the
build folder. Known limits, not open items: the SRAM macros have
typical-only views and no layout, so figures through them are estimates and
the chip team merges the memory layouts; the largest legalization move at
the top is 16.5 um.

The RTL was frozen at commit 338cbd0 and changed after the freeze once, at
commit 6896045, for a design finding: the slice had no back-invalidate
queue, so a fill whose set was full waited behind forwarded snoops in the
forward FIFO (design review DR-16, BQ-1 to BQ-3). The freeze is declared
again at commit 6896045; later RTL changes need a reason from a report, a
review or a failing test. The RTL changed once more, at commit 7bbc6ad,
for a failing test (release 1.2). The design has `EB_ENTRIES` = 48 and the
outlines of the section Targets.

The figures of release 1.0.1, target by target, are those of the whole run
of 47ad5f1 (`runs/signoff-47ad5f1.rst`).

Release 1.0 (commit a4aae44, tag `v1.0`) signed off all six
configurations in its own whole run, but did not rebuild the same from a
clean checkout in another environment (`runs/rebuild-environment.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks (the test command; `.ci/run` calls it) |
| `make bench` | every testbench run in Verilator, with its figures |
| `make model` | the Murphi protocol and pipeline models (needs `rumur`; outside CI) |
| `make slice-final` | `cxp_slice` from RTL to GDS (likewise `tracker-final`; `-place`, `-cts`, `-grt`, `-route` stop earlier) |
| `make top-gds VIEW_STAGE=6_final` | partition views, then `cxp_top` to GDS, after `make top-place VIEW_STAGE=6_final` |
| `make top-names` | renames nets and instances of the final top database whose names hold a bare bracket (none in a database of the current flow) |
| `make handoff VIEW_STAGE=6_final` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF and the SDC of each mode, for every level of both revisions, in `build/handoff/960` and `build/handoff/1ghz` |
| `make signoff` | every level to GDS, the sign-off command at every level and the own checks below (hours; outside CI) |
| `make layout` | the same run up to the hand-off, without sign-off, ending with `build/signoff/all/digest.txt`, the md5 sums of every level's databases (`scripts/build_digest.sh`) |
| `make scan-sim`, `make xcheck` | scan shift simulation through every chain, four-state reset simulation |
| `make reset-sweep SWEEP=rtl` (also `960`, `1ghz`) | the testbench's reset runs from 1000 random starts and all ones, on RTL or on the final netlists of every level of a revision (`SWEEP_STARTS`, `SWEEP_JOBS`) |
| `make flat-sta`, `make clock-report`, `make check-targets` | flat timing across the levels, clock insertion and skew across levels, SLVT share, instance count and the top's hold and delay cells |
| `make via-enclosure` (`REVISION=1ghz` for the 1.0 GHz rounds) | every via cut of each level's final GDS, whole die, against the kit's enclosure rules on two opposite sides, V2.M2.EN.1 to V7.M7.EN.1 and the 2 nm part of V1.M1.EN.1 (`scripts/via_enclosure.py`; about 12 minutes and 7.4 GB for the top) |
| `make top-close` | closing stage of the routed top: sign-off's extraction timed in one session a mode and corner, and hold at FF timed flat with the partitions' netlists, then Vt-swap and hold passes (delay cells, reroute, extraction, timing) until setup and hold are met, failing with the endpoints otherwise (`scripts/eco_close.sh`); keeps the flow's database as `6_final_routed.*` |
| `make eco-cxp_slice`, `eco-cxp_tracker`, `eco-cxp_top` | the 1.0 GHz revision's ECO rounds on each level's routed 960 MHz database (`eco/LEVEL/`), each input timed as in `make top-close`, the last round closed by the same hold passes, then the touched and SLVT shares and every macro and partition held in place |
| `make scan-sim REVISION=1ghz` (also `xcheck`, `flat-sta`, `clock-report`, `check-targets`) | the own checks on the 1.0 GHz rounds' final databases |

The project needs these installed tools: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and `rumur`
(Debian package) for the model check. `build/` holds every generated file and
is not committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, model-check record |
| `rtl/` | SystemVerilog, one module per file; `*.f` are the file lists per level |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench, scan shift and four-state benches |
| `model/` | Python reference model, its tests and the directed-case generator |
| `tests/` | inputs written by the project (`tests/cases/`) and tests of the own checks |
| `formal/` | Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hooks per level |
| `signoff/` | sign-off configurations, locked limits and `pending` |
| `runs/` | table of runs, sign-off record and a record of each run that decided something |
| `scripts/` | own checks and generators (`design_json.py` writes the design descriptions) |
