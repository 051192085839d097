# Chaldene-CXP

Chaldene-CXP is a cross-die coherence proxy and snoop filter for one
die-to-die link of a server I/O die. It keeps shadow tags of every line that
the attached compute chiplet may hold, answers a snoop that misses them
locally and forwards only the hits over the link. It is implemented in ASAP7
at 960 MHz in three levels: four copies of the tag slice `cxp_slice`, the
link tracker `cxp_tracker` and the top `cxp_top`, with 18 SRAM macros.

![Placed top level](doc/images/cxp_top_placed.png)

## Status

The design is at its trial netlist: full-size RTL, testbench, model checks,
constraints and every level placed at SS. It is **not signed off**. No level
has a clock tree, routing, GDS or a whole `signoff run` yet, so every timing
figure below is from placement with ideal clocks and typical-only SRAM views
(estimates). The table gives each target against its measured figure and the
run that made it; runs are listed in `runs/runs.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Snoop rate, sustained workload | >= 98 per 100 cycles | 99 | `make bench`, workload run, commit 4bd5351 |
| Fill-notice rate, sustained workload | >= 98 per 100 cycles | 99 | same |
| Miss latency, uncontended | <= 10 cycles | 8 | `make bench`, latency run, commit 4bd5351 |
| Bench and mutants (signoff) | 85% of 30, 70% of 20 control | slice 28/30 and 20/20, tracker 27/30 and 17/20, top 28/30 and 19/20 | `signoff run --only lock,design,bench,mutants`, commit af0a59d |
| Protocol and pipeline model check | no error | no error, 15 rule variants fail as expected | `make model`, doc/model_check.rst |
| Setup at SS, placed, `cxp_slice` | >= 0 | +0.16 ps | slice-place, commit 00708b0 |
| Setup at SS, placed, `cxp_tracker` | >= 0 | +122.6 ps | tracker-place, commit 00708b0 |
| Setup at SS, placed, `cxp_top` | >= 0 | +0.75 ps | top_place_tied_fields, commit 322bec2 |
| Utilization, `cxp_slice` | 54% | 53.2% placed | slice-place |
| Utilization, `cxp_tracker` | 52% | 50.0% placed (open) | tracker-place |
| Channels between partitions | <= 12 um | 11.88, 5.98, 10.79 um | top_place_final, `make check-floorplan` |
| Early sign-off (constraints, taps) | pass | PARTIAL with every judged check passed, every level | `signoff run --early` on each placed database, commit 322bec2 |
| SLVT cells per level | <= 35% | slice 2.8%, tracker 0% | slice-place, tracker-place |
| Placed instances | about 126,000 | about 92,000 (open) | 4 x 19,062 + 8,919 + 7,229 |
| Global-route overflow, top | 0 | 399 (open, 161 in the spine) | top_groute_final, commit 43cb647 |
| Hold, clock tree, routing, DRC, LVS, antennas | sign-off | not run | |
| Static IR drop | <= 1.5% per level | not run | |
| 1.0 GHz revision by ECO | sign-off | not started | |

Open items, each with its figure, stand in `signoff/pending` and
`tb/pending`. The instance count stays well below the plan because the RTL
needs fewer cells than estimated, even with `EB_ENTRIES` at its largest
allowed value of 48, and no logic is added to reach a size. The four-state
Icarus run, the scan shift simulation, flat timing across the levels and
`make signoff` do not exist yet.

## Using the repository

| Command            | What it does                                                        |
|--------------------|---------------------------------------------------------------------|
| `make test`        | the CI checks (the test command; `.ci/run` calls it)                |
| `make bench`       | every testbench run in Verilator, with its figures                  |
| `make model`       | the Murphi protocol and pipeline models (needs `rumur`; outside CI) |
| `make slice-place` | `cxp_slice` from RTL through placement (likewise `tracker-place`)   |
| `make top-place`   | partition views, then `cxp_top` through placement                   |
| `make ci-flow`     | `cxp_slice` through global placement with the flow checks          |

The project needs these installed tools: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Python 3 with pytest, and `rumur` (Debian package) for the
model check. `build/` holds every generated file and is not committed.

## Contents

| Folder        | Contents                                                             |
|---------------|----------------------------------------------------------------------|
| `doc/`        | specification (`plan.rst`), interface, integration notes, design review, model-check record |
| `rtl/`        | SystemVerilog, one module per file; `*.f` are the file lists per level |
| `sim/`        | simulation models of the macros and the clock-gate cell               |
| `tb/`         | self-checking top-level testbench; `tb/pending` lists open runs      |
| `model/`      | Python reference model, its tests and the directed-case generator    |
| `tests/`      | inputs written by the project (`tests/cases/`) and script tests      |
| `formal/`     | Murphi models                                                        |
| `constraints/`| SDC per level and mode                                               |
| `flow/`       | OpenROAD-flow-scripts configurations and hooks per level             |
| `signoff/`    | sign-off configurations, locked limits and `pending`                 |
| `runs/`       | table of runs and a record of each run that decided something        |
| `scripts/`    | project checks and generators (`design_json.py` writes the design descriptions) |
