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
from the final 960 MHz databases of the whole run of commit 83afaed.

## Status

The current `main` has not been signed off by one clean run. Its figures
come from the whole run of commit **83afaed** (`make signoff RECORD=1`,
7 threads, from a clean clone), whose 1.0 GHz top stopped at its ECO round,
and from that top's ECO stage and later steps run again on the same build at
commit 78e8591 (record `runs/signoff-83afaed.rst`).

- SIGNOFF PASS at `cxp_slice` (setup +8.9 ps, hold +3.8 ps), `cxp_tracker`
  (+15.7 ps, +7.4 ps), `cxp_slice_1ghz` (+7.0 ps, +3.8 ps) and
  `cxp_tracker_1ghz` (+8.5 ps, +7.4 ps) in the whole run.
- `cxp_top` (setup +8.1 ps, hold +4.8 ps, after the closing stage's 30 Vt
  swaps) and `cxp_top_1ghz` (setup +8.2 ps, hold +4.9 ps, from the
  restart) passed 28 and 29 checks and failed one, SIGNOFF FAIL: the
  gate-level run `reset` of the final netlist fails from one of the three
  random starts, while the synthesized netlist passes and equivalence
  holds. The item now stands in `signoff/pending`; its cause was not
  traced.
- Own checks: `scan-sim`, `xcheck`, `clock-report`, `check-targets` and
  `check-floorplan` pass in both revisions. `flat-sta` misses hold at FF by
  up to 4.7 ps (960 MHz) and 5.2 ps (1.0 GHz), on the slices' response
  outputs into the top and on `rst_n` in shift mode. Both rows stand in
  `signoff/pending` with their causes, as far as they are known.
- A second whole run in another setting (checkout path, environment
  variables) built every level's final DEF and netlist of both revisions
  byte for byte the same. The clock tree step's layout used to follow the
  process environment through `optimize_mirroring` after repair, which is
  why release 1.0 did not rebuild the same on another machine
  (`runs/rebuild-environment.rst`). That command is no longer run after
  repair.
- The closing stage `make top-close` and every ECO round are timed in one
  session a mode and corner on sign-off's own extraction, which reads the
  same slacks as sign-off, and fail with the endpoints while a miss is left
  (`runs/eco-stage-timing.rst`).

Open: the tops' gate-level reset run and the flat hold misses above; the east tap of the top's clock comes out
about 40 ps earlier once routed than the clock tree step estimates, which
costs the AHB input paths setup and is mended by Vt swaps and sizing after
routing; release 1.0.1 is not made, because no single clean run has passed
at every level yet.

## Release 1.0

Release 1.0 is commit **a4aae44**, tagged `v1.0`, and is still the last
release. Its figures below come from its own whole run, on one machine and
environment. It delivers both revisions
of `cxp_top` (960 MHz and 1.0 GHz) with their partitions, as `make handoff`
writes them under `build/handoff/960` and `build/handoff/1ghz`: GDS, LEF,
Liberty at SS, TT and FF, the netlist, SPEF at SS and FF, and the SDC of each
mode. The hand-off note is `doc/integration.rst`. The whole run of that
commit signed off all six configurations, and `signoff run --release`
on the same build then gave SIGNOFF PASS at each of them (slice 29 and 30
checks, tracker 29 and 30, top 30 and 31, for 960 MHz and 1.0 GHz). Nothing
is open in `signoff/pending`. Known limits, not open items: the SRAM macros
have typical-only views and no layout, so figures through them are
estimates and the chip team merges the memory layouts; the top's CTS still
inserts about 1,070 hold buffers, mostly on the fabric inputs
(`runs/signoff-e031d18.rst`); the largest legalization move at the top is
16.5 um.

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

The table gives each target against its measured figure in each revision
of release 1.0, from the whole run of a4aae44 (the 960 MHz figures equal those of the run
of e031d18, and the 1.0 GHz ones those of the rounds' own sign-off runs). Figures of paths through the SRAMs
rest on their typical-only views with a 10% derate (estimates).

| Target | Required | 960 MHz | 1.0 GHz |
|---|---|---|---|
| Snoop rate, sustained workload | >= 98 per 100 cycles | 99 | 99 |
| Fill-notice rate, sustained workload | >= 98 per 100 cycles | 99 | 99 |
| Miss latency, uncontended | <= 10 cycles | 8 | 8 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | pass at every level | pass at every level |
| Coverage, lines and branches | >= 90% | pass at every level | pass at every level |
| Setup at SS, both modes, extracted | >= 0 | slice +11.5 ps, tracker +20.5 ps, top +15.0 ps | slice +7.1 ps, tracker +20.9 ps, top +16.7 ps |
| Hold at SS and FF, both modes | >= 0 | slice +3.8 ps, tracker +5.8 ps, top +3.1 ps | slice +3.8 ps, tracker +5.6 ps, top +3.1 ps |
| Flat timing across the levels | no violation | setup +24.1 ps; hold +18.5 ps SS, +3.1 ps FF | setup +7.5 ps; hold +18.5 ps SS, +3.1 ps FF |
| Port registers against the top's mean clock | within 5% of the period | 37.9 ps of 52.1 (SS), 17.4 ps (FF) | 40.1 ps of 50.0 (SS), 18.9 ps (FF) |
| Clock pin slew at TT | <= 60 ps | pass at every level (top 34.9 ps) | pass at every level (top 34.9 ps) |
| Instances touched by the ECO | <= 4% per level | none | slice 0.49%, tracker 0.42%, top 0.56% |
| SLVT cells per level | <= 35% | slice 4.1%, tracker 0.2%, top 1.9% | slice 4.55%, tracker 0.62%, top 2.49% |
| Utilization, routed | slice 54%, tracker 52% (+-2) | 55.8%, 52.1% | unchanged (no cell added or moved) |
| Channels between partitions | <= 12 um | 6 channels, 11.88 um at most | frozen (0 changes) |
| Placed instances | requirements' estimate 126,000; corrected plan 103,000 (+-5%) | 102,219 (-0.8%) | 102,219 |
| Static IR drop per level | <= 1.5% | pass at every level (top 0.46%) | pass at every level |
| DRC, LVS | clean | pass at every level | pass at every level |
| Equivalence | proved | with the synthesized netlist, every level | with the 960 MHz synthesized netlist, every level |
| Scan chains, shift simulation | every chain shifts | pass | pass |
| Control outputs known after reset | every one, 4-state | pass | pass |
| Keep-out, pins, layers, chains | as planned | pass (`make check-floorplan`) | frozen in sign-off (0 changes) |

`signoff/pending` is empty: nothing is open at either revision's levels.
The requirements' estimate of 126,000 instances is corrected in the
specification (`doc/plan.rst` section 1) to the measured 103,000; no logic
is added to reach a size. The hand-off note for chip integration, with the
differences between the revisions, is `doc/integration.rst`.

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
| `make flat-sta`, `make clock-report`, `make check-targets` | flat timing across the levels, clock insertion and skew across levels, SLVT share and instance count |
| `make top-close` | closing stage of the routed top: sign-off's extraction timed in one session a mode and corner, then hold passes (delay cells, reroute, extraction, timing) until setup and hold are met, failing with the endpoints otherwise (`scripts/eco_close.sh`); keeps the flow's database as `6_final_routed.*` |
| `make eco-cxp_slice`, `eco-cxp_tracker`, `eco-cxp_top` | the 1.0 GHz revision's ECO rounds on each level's routed 960 MHz database (`eco/LEVEL/`), each input timed as in `make top-close`, the last round closed by the same hold passes, then the touched and SLVT shares |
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
| `tb/` | self-checking top-level testbench, scan shift and four-state benches; `tb/pending` lists open runs |
| `model/` | Python reference model, its tests and the directed-case generator |
| `tests/` | inputs written by the project (`tests/cases/`) and tests of the own checks |
| `formal/` | Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hooks per level |
| `signoff/` | sign-off configurations, locked limits and `pending` |
| `runs/` | table of runs, sign-off record and a record of each run that decided something |
| `scripts/` | own checks and generators (`design_json.py` writes the design descriptions) |
