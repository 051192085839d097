#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_paths.py  Stage by stage clock arrivals, two sessions compared
# ---------------------------------------------------------------------------

import argparse
import statistics
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from clock_compare import read_pins, read_registers, read_taps  # noqa: E402


def index(pins):
    by_load = {}
    for row in pins:
        by_load[row["load"]] = row
    return by_load


def path_to(by_load, pin):
    """Pins from the clock port to the given input pin, with the net to each."""
    stages = []
    while pin in by_load:
        row = by_load[pin]
        stages.append((row["load"], row["net"], row["load_arrival"]))
        if row["driver_cell"] == "port":
            break
        stages.append((row["driver"], row["net"], row["driver_arrival"]))
        inst = row["driver"].rsplit("/", 1)[0]
        inputs = [load for load in by_load if load.rsplit("/", 1)[0] == inst]
        if not inputs:
            break
        pin = inputs[0]
    return list(reversed(stages))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--labels", default="estimate,routed")
    args = parser.parse_args()
    first_label, second_label = args.labels.split(",")

    first = read_pins(args.estimate + ".pins")
    second = read_pins(args.routed + ".pins")
    first_by_load = index(first)
    second_by_load = index(second)

    # Ends: partition clock pins and the loads of each top tap's chain end
    ends = sorted(load for load in second_by_load if load.endswith("/clk"))
    first_taps = read_taps(args.estimate + ".taps")
    second_taps = read_taps(args.routed + ".taps")
    for tap, row in sorted(second_taps.items()):
        if not tap.startswith("clk_tap_top_"):
            continue
        net = tap + "_net"
        loads = sorted(r["load"] for r in second if r["net"] == net)
        ends.extend(loads[:1])

    for end in ends:
        print("\n%s" % end)
        print("%-62s %9s %9s %8s %8s" % ("pin", first_label, second_label, "change", "step"))
        previous = 0.0
        for pin, net, arrival in path_to(second_by_load, end):
            other = None
            if pin in first_by_load:
                other = first_by_load[pin]["load_arrival"]
            else:
                for row in first:
                    if row["driver"] == pin:
                        other = row["driver_arrival"]
                        break
            if other is None or arrival is None:
                print("%-62s %9s %9s" % (pin, "-" if other is None else "%.1f" % other,
                                         "-" if arrival is None else "%.1f" % arrival))
                continue
            change = arrival - other
            print("%-62s %9.1f %9.1f %+8.1f %+8.1f" % (pin[:62], other, arrival, change, change - previous))
            previous = change

    print("\n%-28s %9s %9s %8s %8s %8s" % ("top tap", first_label, second_label, "change",
                                            "chain", "tree"))
    first_registers = read_registers(args.estimate + ".registers")
    second_registers = read_registers(args.routed + ".registers")
    for tap in sorted(second_taps):
        if not tap.startswith("clk_tap_top_"):
            continue
        a = first_taps[tap]
        b = second_taps[tap]
        mean_change = float(b["mean"]) - float(a["mean"])
        chain_change = float(b["chain_end"]) - float(a["chain_end"])
        print("%-28s %9.1f %9.1f %+8.1f %+8.1f %+8.1f" % (tap, float(a["mean"]), float(b["mean"]),
                                                       mean_change, chain_change, mean_change - chain_change))
    for label, registers in ((first_label, first_registers), (second_label, second_registers)):
        values = [arrival for _, _, arrival in registers.values() if arrival is not None]
        print("top register mean, %s: %.1f ps over %d registers" % (label, statistics.mean(values), len(values)))


if __name__ == "__main__":
    main()
