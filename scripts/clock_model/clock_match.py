#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_match.py  Tap arrivals of estimates against the routed top
# ---------------------------------------------------------------------------

import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(__file__))
from clock_compare import read_registers, read_taps  # noqa: E402


def summary(prefix):
    taps = read_taps(prefix + ".taps")
    registers = read_registers(prefix + ".registers")
    values = {}
    for tap, row in taps.items():
        if tap.startswith("clk_tap_top_"):
            values[tap + " mean"] = float(row["mean"])
        else:
            values[tap + " pin"] = float(row["mean"])
    arrivals = [arrival for _, _, arrival in registers.values() if arrival is not None]
    values["top registers mean"] = statistics.mean(arrivals)
    values["east tap to top mean"] = values["clk_tap_top_east mean"] - values["top registers mean"]
    return values


routed = summary(sys.argv[1])
estimates = [(os.path.basename(prefix), summary(prefix)) for prefix in sys.argv[2:]]
print("%-32s %8s" % ("arrival at SS (ps)", "routed") + "".join(" %9s %6s" % (name[-9:], "diff") for name, _ in estimates))
for key in sorted(routed, key=lambda k: (not k.endswith(" pin"), k)):
    line = "%-32s %8.1f" % (key, routed[key])
    for _, values in estimates:
        line += " %9.1f %+6.1f" % (values[key], values[key] - routed[key])
    print(line)
for name, values in estimates:
    worst = max(abs(values[k] - routed[k]) for k in routed if k.endswith(" pin") or k.endswith(" mean") and k.startswith("clk_tap"))
    print("%s: largest tap difference %.1f ps" % (name, worst))
