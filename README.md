# Chaldene-CXP

Chaldene-CXP is a cross-die coherence proxy and snoop filter for one
die-to-die link of a server I/O die. It keeps shadow tags of every line that
the attached compute chiplet may hold, answers a snoop that misses them
locally and forwards only the hits over the link. It is implemented in ASAP7
at 960 MHz in three levels: four copies of the tag slice `cxp_slice`, the
link tracker `cxp_tracker` and the top `cxp_top`, with 18 SRAM macros.

![Routed top level](doc/images/cxp_top_routed.png)

## Status

Every level is routed, has a GDS and has been through a whole `signoff run`.
`make signoff` has run once end to end from a clean checkout (commit
f67b367, moved to b603515 before its top stage; record in
`runs/signoff-all.rst`, figures in `runs/signoff.csv`): the tracker passed,
the slice and the top failed, and every top miss of that run has been
worked since.

- `cxp_tracker` is **signed off**: SIGNOFF PASS, 27 checks, in the whole
  run from a clean checkout (setup +18.8 ps, hold +7.6 ps).
- `cxp_slice` is **signed off** on the database built from a clean clone
  with the slew margin of 30% and the setup margin of 10 ps of commit
  eee5819 (SIGNOFF PASS, 28 checks; setup +6.0 ps, hold +4.9 ps, worst slew
  289.4 ps). With the shared 20% margin, the whole run's rebuild failed by
  4.3 ps of setup and slews up to 369 ps on scan-enable branches. The top
  below was built on the views of the slice database of commit 92ca312,
  which also passed (setup +1.4 ps, hold +5.5 ps) with the older settings.
- `cxp_top` is **not signed off**. The routed top of the flow at commit
  5e87aa2, renamed by `make top-names` (commit 25bccc9), ends its sign-off
  run in SIGNOFF FAIL with 24 checks passed (DRC, LVS, IR, equivalence,
  gate-level simulation, mutants and setup at every corner, +17.4 ps at
  SS). It is open on hold (-2.4 ps at one scan shift endpoint), clock pin
  slew (94.4 ps at 5 pins against 60 ps), signal slew (390 ps at 4 pins)
  and one router marker, and fails `levels` (the partitions' reports in
  that build predate the slice's simulation-only change) and `record`
  (figures moved from those of the whole run). Record:
  `runs/cxp_top_rebuild.rst`. Flat timing across the levels passes setup
  (+22.7 ps) and misses hold by 5.6 ps at FF at 21 endpoints.

The 1.0 GHz revision has not been started.

The RTL is frozen at commit 338cbd0, the last change to synthesized RTL (the
eviction buffer's next-entry choice, proved equal to the module before it).
Commit e3dc0f1 changed the slice's simulation-only checks, which now start
once the reset has been seen (the top's gate-level simulation fired them
from a random start); synthesis does not read them. Later RTL changes need
a reason from a report, a review or a failing test. The frozen design has
`EB_ENTRIES` = 48 and the outlines below, which the utilization targets
give.

| Level | Outline (um) | Core (um) | Synthesized cells | Placed cells, routed |
|---|---|---|---|---|
| `cxp_slice` | 93.906 x 172.8 | 91.746 x 170.64 | 16,959 (whole run) | 20,406 (92ca312) |
| `cxp_tracker` | 23.328 x 170.1 | 21.168 x 167.94 | 7,394 | 9,289 |
| `cxp_top` | 251.262 x 359.64, 40 x 40 keep-out | 251.262 x 358.56 | 6,542 including the 5 partitions | 10,671 own cells |

The table gives each target against its measured figure and the run that
made it. Runs are listed in `runs/runs.csv`, with a record of each in
`runs/`. "Top rebuild" is the routed top of commit 5e87aa2 on the
partitions of commit 92ca312 (`runs/cxp_top_rebuild.rst`); "whole run" is
`make signoff` (`runs/signoff-all.rst`). Figures of paths through the SRAMs
rest on their typical-only views with a 10% derate (estimates).

| Target | Required | Measured | Run |
|---|---|---|---|
| Snoop rate, sustained workload | >= 98 per 100 cycles | 99 | bench in `signoff run`, every level, whole run |
| Fill-notice rate, sustained workload | >= 98 per 100 cycles | 99 | same |
| Miss latency, uncontended | <= 10 cycles | 8 | same |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 27/30, 20/20; tracker 27/30, 17/20; top 28/30, 19/20 | `signoff run`, each level |
| Coverage, lines and branches | >= 90% | 100%, 100% in slice and tracker; top 100%, 99.7% | `signoff run`, each level |
| Setup at SS, both modes, extracted | >= 0 | slice +6.0 ps, tracker +18.8 ps, top +17.4 ps | slice with margins, whole run, top rebuild |
| Hold at SS and FF, both modes | >= 0 | slice +4.9 ps, tracker +7.6 ps, top -2.4 ps at 1 endpoint (open) | same |
| Flat timing across the levels | no violation | setup +22.7 ps; hold -0.3 ps at SS (1 endpoint), -5.6 ps at FF (21 endpoints) (open) | `make flat-sta STAGE=6_final`, top rebuild |
| Port registers against the top's mean clock | within 52.1 ps | -25.7 to +36.3 ps | `make clock-report STAGE=6_final`, top rebuild |
| Clock pin slew at TT | <= 60 ps | slice 26.9, tracker 45.1, top 94.4 ps at 5 pins (open) | `signoff run`, each level |
| Utilization, routed | slice 54%, tracker 52% (+-2) | 55.1%, 52.0% (92ca312); slice with margins 54.9% | `make check-targets STAGE=6_final`; sign-off cell area |
| Channels between partitions | <= 12 um | 11.88 um at most | `make check-targets STAGE=6_final` |
| SLVT cells per level | <= 35% | slice 7.4%, tracker 0.2%, top 2.1% | same |
| Placed instances | about 126,000 | 101,602 (open, -19.4%) | same |
| Static IR drop per level | <= 1.5% | slice 0.37%, tracker 0.59%, top passes | `signoff run`, each level |
| DRC, LVS | clean | 0 and pass at every level | same |
| Scan chains, shift simulation | every chain shifts | 52 chains of 3 levels pass | `make scan-sim STAGE=6_final`, top rebuild |
| Control outputs known after reset | every one, 4-state | 57 outputs known, RTL and routed netlists | `make xcheck STAGE=6_final`, top rebuild |
| Keep-out, pins, layers, chains | as planned | pass | `make check-floorplan` on the routed databases, top rebuild |
| 1.0 GHz revision by ECO | sign-off | not started | |

Open items, each with its figure, stand in `signoff/pending`. The top's
remaining misses have known causes: one clock leaf net of the AHB counters
spans 100 um of the east area; three long wires (the tracker's scan output
and two reset and test inputs, 146 to 180 um in the tracker channel) have
no repeater; one scan shift path is 2.4 ps short of hold; the router left
one spacing marker after its sixth iteration. Flat timing misses hold by up
to 5.6 ps at FF where the slices' response outputs enter the top. These are
the targets of a scripted ECO on the routed top, which has not been run.
The instance count stays below the plan because the RTL needs fewer cells
than estimated, even with `EB_ENTRIES` at its largest allowed value of 48,
and no logic is added to reach a size.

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
