#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_targets.py  Touched share and SLVT share of an ECO
# ---------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(;\s*)?$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# Fill and taps are not instances of the logic, and macros stay frozen
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def stop(message):
    print(f"eco_targets: {message}", file=sys.stderr)
    sys.exit(2)


def read_components(path):
    """Master and placement of every standard cell in a DEF."""
    cells = {}
    inside = False
    entry = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(entry)
            entry = ""
            if match is None:
                stop(f"unparsed component in {path}: {line.strip()}")
            name, master, rest = match.group(1), match.group(2), match.group(3)
            if PHYSICAL.match(master) or not VT.search(master):
                continue
            placement = PLACEMENT.search(rest)
            if placement is None:
                stop(f"unplaced component {name} in {path}")
            cells[name] = (master, placement.group(2), placement.group(3), placement.group(4))
    if not inside or not cells:
        stop(f"no standard cell in the COMPONENTS of {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched-max", type=float, required=True)
    parser.add_argument("--slvt-max", type=float, required=True)
    args = parser.parse_args()

    start = read_components(args.start)
    final = read_components(args.final)

    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    resized = [name for name in final if name in start and final[name][0] != start[name][0]]
    moved = [name for name in final if name in start and final[name][1:] != start[name][1:]]
    touched = len(added) + len(removed) + len(resized) + len(moved)
    touched_pct = 100.0 * touched / len(start)

    slvt = sum(1 for master, *_ in final.values() if master.endswith("_ASAP7_75t_SL"))
    slvt_pct = 100.0 * slvt / len(final)
    start_slvt = sum(1 for master, *_ in start.values() if master.endswith("_ASAP7_75t_SL"))

    print(f"start cells        {len(start)}")
    print(f"final cells        {len(final)}")
    print(f"added              {len(added)}")
    print(f"removed            {len(removed)}")
    print(f"resized            {len(resized)}")
    print(f"moved              {len(moved)}")
    print(f"touched            {touched} ({touched_pct:.2f}%, at most {args.touched_max}%)")
    print(f"SLVT at start      {start_slvt} ({100.0 * start_slvt / len(start):.2f}%)")
    print(f"SLVT               {slvt} ({slvt_pct:.2f}%, at most {args.slvt_max}%)")

    failures = []
    if touched_pct > args.touched_max:
        failures.append("touched share")
    if slvt_pct > args.slvt_max:
        failures.append("SLVT share")
    if failures:
        print("ECO TARGETS FAIL: " + ", ".join(failures))
        return 1
    print("ECO TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
