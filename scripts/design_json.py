#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_json.py  Writes the design descriptions from the file lists
# ---------------------------------------------------------------------------
"""Run from the repository root after a change to rtl/*.f or the bench runs.

With --check it writes nothing and exits 1 when a committed file differs.
"""
import json
import pathlib
import sys

# The bench allows twelve runs, so the queue runs share one simulation
RUNS = ["workload", "latency", "evict_full", "backpressure", "double_free", "victims",
        "same_bank", "reset+link_reset", "stray", "forward_all", "ahb",
        "fill_pass+turns_victims+turns_snoops+queues_full+queues_reset"]
BENCH = ["tb/cxp_tb_pkg.sv", "tb/cxp_tb.sv"]
MACROS = {"cxp_slice": ["fakeram_256x128", "fakeregfile_128x64"],
          "cxp_tracker": ["fakeram_256x128", "fakeregfile_128x64"],
          "cxp_top": ["fakeram_256x128", "fakeregfile_128x64", "cxp_slice", "cxp_tracker"]}


def listed(level):
    return [line.strip() for line in open(f"rtl/{level}.f") if line.strip()]


def unique(paths):
    seen = []
    for path in paths:
        if path not in seen:
            seen.append(path)
    return seen


def describe(level, everything):
    files = everything if level == "cxp_top" else listed(level)
    bench = {"top": "cxp_tb", "files": BENCH, "inc": [], "data": ["tests/cases"], "seconds": 40,
             "plusargs": [f"+test={run}" for run in RUNS]}
    if level == "cxp_top":
        reset = {"port": "rst_n", "active": "low", "sync": False}
    else:
        reset = {"port": "rst", "active": "high", "sync": True}
        instance = {"cxp_slice": "dut.u_slice0", "cxp_tracker": "dut.u_tracker"}[level]
        rest = [path for path in everything if path not in files]
        bench = dict(bench, files=rest + BENCH, instance=instance)
    return {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.0416, "target_ns": 1.0416}],
        "reset": reset,
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/cxp_model.py",
        "macros": MACROS[level],
        "platform": "asap7",
        "flow": {"config": f"flow/{level}/config.mk", "sdc": [f"constraints/{level}_func.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    check = "--check" in sys.argv
    everything = unique(listed("cxp_slice") + listed("cxp_tracker") + listed("cxp_top"))
    targets = {"cxp_top": "design.json", "cxp_slice": "designs/cxp_slice.json",
               "cxp_tracker": "designs/cxp_tracker.json"}
    stale = []
    for level, path in targets.items():
        text = json.dumps(describe(level, everything), indent=2) + "\n"
        target = pathlib.Path(path)
        if check:
            if not target.exists() or target.read_text() != text:
                stale.append(path)
        else:
            target.write_text(text)
    for path in stale:
        print(f"stale: {path} differs from rtl/*.f; run scripts/design_json.py")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
