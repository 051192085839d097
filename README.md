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
from the final databases of the whole sign-off run of commit ebf68ec
described below.

## Status

The figures in this section come from one `make signoff RECORD=1` run
(7 threads) from a clean clone of commit **ebf68ec** (the "whole run",
record in `runs/signoff-closure.rst`), followed by the top's closing stage
`make top-close` run by make on that run's databases at commit **ce3f8e2**,
the top's sign-off and every own check again on the closed top. The sign-off
figures are in `runs/signoff.csv` (partitions from the whole run, top from
the closing run).

- `cxp_slice` is **signed off**: SIGNOFF PASS, 28 checks (setup +11.5 ps,
  hold +3.8 ps), with the back-invalidate queue, in the whole run.
- `cxp_tracker` is **signed off**: SIGNOFF PASS, 28 checks (setup +20.5 ps,
  hold +5.8 ps), in the whole run.
- `cxp_top` is **signed off** on the closed top: SIGNOFF PASS, 29 checks
  (setup +15.0 ps, hold +3.1 ps, clock pin slew at most 34.9 ps at TT),
  including DRC, LVS, IR, equivalence, gate-level simulation, mutants and
  `levels`.
- Own checks on the closed top and the partitions: `flat-sta` (setup
  +24.1 ps SS, hold +3.1 ps FF, both modes), `clock-report` (37.9 ps SS and
  17.4 ps FF from the top's mean, window 52.1 ps), `scan-sim`, `xcheck`,
  `check-targets` and `check-floorplan` pass.
- Not yet shown: one clean `make signoff` at one commit that includes the
  closing stage (`scripts/signoff_all.sh` runs it since commit 6ca2341).
  The whole run of ebf68ec failed the top on the two misses that the
  closing stage fixed (hold -6.2 ps at one scan shift endpoint, clock pin
  slew 68.3 ps at one leaf).
- The 1.0 GHz revision is **not signed off** at any level. Its ECO flow
  (`make eco-cxp_slice`, rounds of Vt swaps on sign-off's parasitics)
  passed timing at 1000 ps on an earlier slice (commit eee5819, round 2,
  setup +15.2 ps with 0.82% of instances touched; `runs/eco-cxp_slice-round2.rst`).
  On the slice of ebf68ec its first round stopped in detailed routing
  (DRT-1231, pins without an access point on untouched flops), and the
  tracker and top rounds have not been written. No release has been made.

The RTL was frozen at commit 338cbd0 and changed after the freeze once, at
commit 6896045, for a design finding: the slice had no back-invalidate
queue, so a fill whose set was full waited behind forwarded snoops in the
forward FIFO (design review DR-16, BQ-1 to BQ-3). The freeze is declared
again at commit 6896045; later RTL changes need a reason from a report, a
review or a failing test. The frozen design has `EB_ENTRIES` = 48 and the
outlines below.

| Level | Outline (um) | Core (um) | Synthesized cells | Placed instances, routed |
|---|---|---|---|---|
| `cxp_slice` | 93.906 x 172.8 | 91.746 x 170.64 | 17,122 | 20,791 |
| `cxp_tracker` | 23.328 x 170.1 | 21.168 x 167.94 | 7,394 | 9,364 |
| `cxp_top` | 251.262 x 359.64, 40 x 40 keep-out | 251.262 x 358.56 | 6,542 including the 5 partitions | 9,691 own (closed) |

The table gives each target against its measured figure. "Whole run" is
the `make signoff` run of commit ebf68ec; "closed top" is its top after
`make top-close` (commit ce3f8e2). Figures of paths through the
SRAMs rest on their typical-only views with a 10% derate (estimates).

| Target | Required | Measured | Run |
|---|---|---|---|
| Snoop rate, sustained workload | >= 98 per 100 cycles | 99 | bench in `signoff run`, every level, whole run |
| Fill-notice rate, sustained workload | >= 98 per 100 cycles | 99 | same |
| Miss latency, uncontended | <= 10 cycles | 8 | same |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | pass at every level | `signoff run`, each level, whole run |
| Coverage, lines and branches | >= 90% | pass at every level | same |
| Setup at SS, both modes, extracted | >= 0 | slice +11.5 ps, tracker +20.5 ps, top +15.0 ps | `signoff run`; top after `make top-close` |
| Hold at SS and FF, both modes | >= 0 | slice +3.8 ps, tracker +5.8 ps, top +3.1 ps | same |
| Flat timing across the levels | no violation | setup +24.1 ps; hold +18.5 ps SS, +3.1 ps FF | `make flat-sta STAGE=6_final`, closed top |
| Port registers against the top's mean clock | within 52.1 ps | 37.9 ps (SS), 17.4 ps (FF) | `make clock-report STAGE=6_final`, closed top |
| Clock pin slew at TT | <= 60 ps | pass at every level (top 34.9 ps) | `signoff run`; top after `make top-close` |
| Utilization, routed | slice 54%, tracker 52% (+-2) | 55.8%, 52.1% | `make check-targets STAGE=6_final`, whole run |
| Channels between partitions | <= 12 um | 6 channels, 11.88 um at most | `make check-floorplan`, whole run |
| SLVT cells per level | <= 35% | slice 4.1%, tracker 0.2%, top 1.9% | `make check-targets`, whole run |
| Placed instances | requirements' estimate 126,000; corrected plan 103,000 (+-5%) | 102,219 (-0.8% from the corrected plan) | `make check-targets`, closed top |
| Static IR drop per level | <= 1.5% | pass at every level (top 0.46%) | `signoff run`, whole run |
| DRC, LVS | clean | pass at every level | same |
| Scan chains, shift simulation | every chain shifts | pass | `make scan-sim STAGE=6_final`, whole run |
| Control outputs known after reset | every one, 4-state | pass | `make xcheck STAGE=6_final`, whole run |
| Keep-out, pins, layers, chains | as planned | pass | `make check-floorplan`, whole run |
| 1.0 GHz revision by ECO | sign-off at every level | not signed off (slice round 2 of eee5819 passed timing only) | `runs/eco-cxp_slice-round2.rst` |

`signoff/pending` is empty: nothing is open at the 960 MHz revision's
levels on the closed top.
The requirements' estimate of 126,000 instances is corrected in the
specification (`doc/plan.rst` section 1) to the measured 103,000; no logic
is added to reach a size. The slice database signed off at commit 92ca312
was synthesized with the placement cell list and is not reproducible by the
committed flow (`runs/rebuild-repeat.rst`); the whole run above replaces
it.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks (the test command; `.ci/run` calls it) |
| `make bench` | every testbench run in Verilator, with its figures |
| `make model` | the Murphi protocol and pipeline models (needs `rumur`; outside CI) |
| `make slice-final` | `cxp_slice` from RTL to GDS (likewise `tracker-final`; `-place`, `-cts`, `-grt`, `-route` stop earlier) |
| `make top-gds VIEW_STAGE=6_final` | partition views, then `cxp_top` to GDS, after `make top-place VIEW_STAGE=6_final` |
| `make top-names` | renames nets and instances of the final top database whose names hold a bare bracket (none in a database of the current flow) |
| `make handoff VIEW_STAGE=6_final` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of every level in `build/handoff` |
| `make signoff` | every level to GDS, the sign-off command at every level and the own checks below (hours; outside CI) |
| `make scan-sim`, `make xcheck` | scan shift simulation through every chain, four-state reset simulation |
| `make flat-sta`, `make clock-report`, `make check-targets` | flat timing across the levels, clock insertion and skew across levels, SLVT share and instance count |
| `make top-close` | closing stage of the routed top: leaf clock drivers moved to their registers, then the hold-fix stage, each on sign-off's extraction; keeps the flow's database as `6_final_routed.*` |
| `make eco-cxp_slice` | the 1.0 GHz revision's ECO rounds on the routed slice (`eco/cxp_slice/`), then its touched and SLVT shares |
| `make eco-hold-fix ECO_HOLD_LEVEL=... ECO_HOLD_IN=... ECO_HOLD_OUT=... ECO_HOLD_SDC=...` | hold-fix stage on a routed database with sign-off's parasitics: repair, delay cells, legalization, reroute of the touched nets, GDS |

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
| `tb/` | self-checking top-level testbench, scan shift and four-state benches; `tb/pending` lists open runs |
| `model/` | Python reference model, its tests and the directed-case generator |
| `tests/` | inputs written by the project (`tests/cases/`) and tests of the own checks |
| `formal/` | Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hooks per level |
| `signoff/` | sign-off configurations, locked limits and `pending` |
| `runs/` | table of runs, sign-off record and a record of each run that decided something |
| `scripts/` | own checks and generators (`design_json.py` writes the design descriptions) |
