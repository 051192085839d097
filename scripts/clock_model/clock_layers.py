#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_layers.py  Routed clock capacitance per um, fitted by layer
# ---------------------------------------------------------------------------

import csv
import sys

import numpy as np

compare_path, wires_path = sys.argv[1:3]
rows = list(csv.DictReader(open(compare_path), delimiter="\t"))
wires = {r["net"].replace("\\", ""): r for r in csv.DictReader(open(wires_path), delimiter="\t")}


def length(net, layers):
    wire = wires.get(net)
    return sum(float(wire[layer]) for layer in layers) if wire else 0.0


groups = {
    "trunk and tap nets": lambda kind: kind in ("trunk", "tap") or kind == "tree 1",
    "tree above the leaves": lambda kind: kind.startswith("tree") and kind != "tree 1",
    "leaf nets": lambda kind: kind == "leaf",
    "every clock net": lambda kind: True,
}
print("%-24s %5s %8s %8s %8s %8s %8s %8s" % ("nets", "count", "h um", "v um", "C fF", "h fF/um", "v fF/um", "residual"))
for label, test in groups.items():
    chosen = [r for r in rows if test(r["class"]) and float(r["routed"]) > 3.0]
    matrix = np.array([[length(r["net"], ["M2", "M4", "M6"]), length(r["net"], ["M3", "M5", "M7"])] for r in chosen])
    caps = np.array([float(r["C rte"]) for r in chosen])
    fit, *_ = np.linalg.lstsq(matrix, caps, rcond=None)
    residual = np.sqrt(np.mean((matrix @ fit - caps) ** 2))
    print("%-24s %5d %8.0f %8.0f %8.1f %8.4f %8.4f %8.2f" % (label, len(chosen), matrix[:, 0].sum(),
          matrix[:, 1].sum(), caps.sum(), fit[0], fit[1], residual))
    layers = ["M2", "M3", "M4", "M5", "M6"]
    matrix = np.array([[length(r["net"], [layer]) for layer in layers] for r in chosen])
    used = matrix.sum(0) > 20.0
    fit, *_ = np.linalg.lstsq(matrix[:, used], caps, rcond=None)
    print("%24s %s" % ("by layer", "  ".join("%s %.4f (%.0f um)" % (layer, value, total) for layer, value, total
                                               in zip([l for l, u in zip(layers, used) if u], fit, matrix.sum(0)[used]))))
