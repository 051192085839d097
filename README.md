# Chaldene-CXP

Chaldene-CXP is a cross-die coherence proxy and snoop filter for one
die-to-die link of a server I/O die. It keeps shadow tags of every line that
the attached compute chiplet may hold, answers a snoop that misses them
locally and forwards only the hits over the link. It is implemented in ASAP7
at 960 MHz in three levels: four copies of the tag slice `cxp_slice`, the
link tracker `cxp_tracker` and the top `cxp_top`, with 18 SRAM macros.

![Routed top level](doc/images/cxp_top_routed.png)

## Status

Every level is routed, has a GDS, and has been through a whole `signoff
run`. The slice and the tracker are **signed off** (SIGNOFF PASS, 27 checks
each). The top is **not signed off**: its run ends in SIGNOFF FAIL on slack,
clocks, electrical, gate-level simulation, one routing short and structure
(the last passes with the allow list committed after the run), and flat
timing across the levels fails setup and hold. It passes 23 checks, DRC,
LVS, IR drop and equivalence among them. The 1.0 GHz revision has not
been started. All figures below are from the databases built at commits
92ca312 (partitions) and cb27e62 (top, with its trunk nets renamed by
`flow/cxp_top/cxp_top_net_names.tcl`). `make signoff` was not run in one
piece. Each of its steps (layout of every level, the sign-off command at
every level and every own check) was run on the same build, as listed in
the table.

The RTL is frozen at commit 338cbd0, the last RTL change (the eviction
buffer's next-entry choice, proved equal to the module before it). Later RTL
changes need a reason from a report, a review or a failing test. The frozen
design has `EB_ENTRIES` = 48 and the outlines below, which the utilization
targets give.

| Level | Outline (um) | Core (um) | Synthesized cells | Placed cells, routed |
|---|---|---|---|---|
| `cxp_slice` | 93.906 x 172.8 | 91.746 x 170.64 | 16,720 | 20,406 |
| `cxp_tracker` | 23.328 x 170.1 | 21.168 x 167.94 | 7,394 | 9,289 |
| `cxp_top` | 251.262 x 359.64, 40 x 40 keep-out | 251.262 x 358.56 | 6,547 including the 5 partitions | 10,360 own cells |

The table gives each target against its measured figure and the run that
made it. Runs are listed in `runs/runs.csv`, with a record of each in
`runs/`. Figures of paths through the SRAMs rest on their typical-only views
with a 10% derate (estimates).

| Target | Required | Measured | Run |
|---|---|---|---|
| Snoop rate, sustained workload | >= 98 per 100 cycles | 99 | bench in `signoff run`, every level, slice-signoff-pass |
| Fill-notice rate, sustained workload | >= 98 per 100 cycles | 99 | same |
| Miss latency, uncontended | <= 10 cycles | 8 | same |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 27/30, 20/20; tracker 27/30, 17/20; top 28/30, 19/20 | `signoff run`, each level |
| Coverage, lines and branches | >= 90% | 100%, 100% in slice and tracker; top 100%, 99.7% | `signoff run`, each level |
| Setup at SS, both modes, extracted | >= 0 | slice +1.4 ps, tracker +18.8 ps, top -32.5 ps (open) | slice-signoff-pass, tracker-signoff-pass, top-signoff |
| Hold at SS and FF, both modes | >= 0 | slice +5.5 ps, tracker +7.6 ps, top -31.1 ps (open) | same |
| Flat timing across the levels | no violation | setup -32.5 ps at SS (24 endpoints), hold -44.9 ps at FF (660 endpoints) (open) | `make flat-sta STAGE=6_final`, runs/flat-sta.rst |
| Port registers against the top's mean clock | within 52.1 ps | 43.4 ps at SS, 27.9 ps at FF | `make clock-report STAGE=6_final` |
| Clock pin slew at TT | <= 60 ps | slice 25.1, tracker 45.1, top 340.8 ps (open) | `signoff run`, each level |
| Utilization, routed | slice 54%, tracker 52% (+-2) | 55.1%, 52.0% | `make check-targets STAGE=6_final` |
| Channels between partitions | <= 12 um | 11.88 um at most | same |
| SLVT cells per level | <= 35% | slice 7.4%, tracker 0.2%, top 1.3% | same |
| Placed instances | about 126,000 | 101,291 (open, -19.6%) | same |
| Static IR drop per level | <= 1.5% | slice 0.37%, tracker 0.59%, top 0.83% | `signoff run`, each level |
| DRC, LVS | clean | slice and tracker 0 and pass; top 0 in the 188 windows drawn and pass | same |
| Scan chains, shift simulation | every chain shifts | 52 chains of 3 levels pass | `make scan-sim STAGE=6_final` |
| Control outputs known after reset | every one, 4-state | 57 outputs known, RTL and routed netlists | `make xcheck STAGE=6_final` |
| Keep-out, pins, layers, chains | as planned | clock pin reaches into the keep-out (open) | `make check-floorplan` on the routed databases |
| 1.0 GHz revision by ECO | sign-off | not started | |

Open items, each with its figure, stand in `signoff/pending`. The top's
misses have known causes and fixes that are not yet built: scan input
buffers pulled 176 um from their ports by placement (slews to 902 ps), leaf
delay buffers that leave 124 clock pins of the request block at up to 341 ps
of slew, hold on scan inputs and setup inside the request block at about
30 ps, the clock pin reaching 0.5 um into the keep-out (the pin script is
corrected in commit 76ba55f), and the slices' RTL assertions, which fire in
the top's gate-level simulation from a random start before the top's reset
pipeline has reached them. Flat timing fails hold by up to 45 ps where the
slices' response outputs enter the top. The keep-out miss has no pending
row, because the CI check of the placed databases passes and a row under
which nothing fails would stop it. The instance count stays below the plan
because the RTL needs fewer cells than estimated, even with `EB_ENTRIES` at
its largest allowed value of 48, and no logic is added to reach a size.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks (the test command; `.ci/run` calls it) |
| `make bench` | every testbench run in Verilator, with its figures |
| `make model` | the Murphi protocol and pipeline models (needs `rumur`; outside CI) |
| `make slice-final` | `cxp_slice` from RTL to GDS (likewise `tracker-final`; `-place`, `-cts`, `-grt`, `-route` stop earlier) |
| `make top-gds VIEW_STAGE=6_final` | partition views, then `cxp_top` to GDS, after `make top-place VIEW_STAGE=6_final` |
| `make handoff VIEW_STAGE=6_final` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of every level in `build/handoff` |
| `make signoff` | every level to GDS, the sign-off command at every level and the own checks below (hours; outside CI) |
| `make scan-sim`, `make xcheck` | scan shift simulation through every chain, four-state reset simulation |
| `make flat-sta`, `make clock-report`, `make check-targets` | flat timing across the levels, clock insertion and skew across levels, SLVT share and instance count |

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
