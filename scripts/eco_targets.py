#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_targets.py  Touched share, SLVT share and frozen macros of an ECO
# ---------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+([^\s;]+)(.*?);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNPLACED = re.compile(r"\+\s+UNPLACED\b")
COUNT = re.compile(r"^COMPONENTS\s+(\d+)\s*;")

# Fill and taps are not instances of the logic
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def stop(message):
    print(f"eco_targets: {message}", file=sys.stderr)
    sys.exit(2)


def read_components(path):
    """Standard cells and hard instances (macros, partitions) of a DEF."""
    cells = {}
    hard = {}
    declared = None
    parsed = 0
    closed = False
    entry = ""
    try:
        stream = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if declared is None:
                count = COUNT.match(line)
                if count is not None:
                    declared = int(count.group(1))
                elif line.startswith("COMPONENTS"):
                    stop(f"unparsed COMPONENTS line in {path}: {line.strip()}")
                continue
            if line.startswith("END COMPONENTS"):
                closed = not entry.strip()
                break
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(entry)
            entry = ""
            if match is None:
                stop(f"unparsed component in {path}: {line.strip()}")
            parsed += 1
            name, master, rest = match.group(1), match.group(2), match.group(3)
            placement = PLACEMENT.search(rest)

            # Every master without a Vt suffix is a macro or a partition
            if not VT.search(master):
                if placement is not None:
                    hard[name] = (master, placement.group(1), placement.group(2),
                                  placement.group(3), placement.group(4))
                elif UNPLACED.search(rest):
                    hard[name] = (master, "UNPLACED", "", "", "")
                else:
                    stop(f"unparsed placement of {name} in {path}")
                continue

            if PHYSICAL.match(master):
                continue
            if placement is None:
                stop(f"unplaced component {name} in {path}")
            cells[name] = (master, placement.group(2), placement.group(3), placement.group(4))
    if declared is None or not closed:
        stop(f"no complete COMPONENTS section in {path}")
    if parsed != declared:
        stop(f"{path} declares {declared} components and lists {parsed}")
    if not cells:
        stop(f"no standard cell in the COMPONENTS of {path}")
    return cells, hard


def placement_text(record):
    status, x, y, orientation = record[1:]
    if status == "UNPLACED":
        return status
    return f"{status} ( {x} {y} ) {orientation}"


def frozen_changes(start, other, path):
    """One line for every macro or partition that differs from the start."""
    lines = []
    for name, record in start.items():
        if name not in other:
            lines.append(f"{path}: {name} {record[0]} removed")
            continue
        now = other[name]
        changes = []
        if now[0] != record[0]:
            changes.append(f"master {record[0]} now {now[0]}")
        if now[1] != record[1]:
            changes.append(f"status {record[1]} now {now[1]}")
        if now[2:4] != record[2:4]:
            changes.append(f"location ( {record[2]} {record[3]} ) now ( {now[2]} {now[3]} )")
        if now[4] != record[4]:
            changes.append(f"orientation {record[4]} now {now[4]}")
        if changes:
            lines.append(f"{path}: {name} " + ", ".join(changes))
    for name, record in other.items():
        if name not in start:
            lines.append(f"{path}: {name} {record[0]} added at {placement_text(record)}")
    return lines


def check_frozen(start_hard, start_path, paths, known):
    """Compare the hard instances of every DEF with the start."""
    if not start_hard:
        stop(f"no macro or partition instance in the COMPONENTS of {start_path}")
    print(f"macros and partitions at start  {len(start_hard)}")
    offenders = []
    for path in paths:
        hard = known[path] if path in known else read_components(path)[1]
        lines = frozen_changes(start_hard, hard, path)
        kept = sum(1 for name, record in start_hard.items() if hard.get(name) == record)
        print(f"frozen {kept:>4} of {len(start_hard):<4} {path}")
        offenders += lines
    for line in offenders:
        print(f"frozen instance changed  {line}")
    return offenders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched-max", type=float)
    parser.add_argument("--slvt-max", type=float)
    parser.add_argument("--rounds", nargs="*", default=[], metavar="DEF",
                        help="DEFs between start and final, held to the start's macros and partitions")
    parser.add_argument("--frozen-only", action="store_true",
                        help="check only the macros and partitions, for a stage without share limits")
    args = parser.parse_args()
    limits = [args.touched_max, args.slvt_max]
    if args.frozen_only and limits != [None, None]:
        parser.error("--frozen-only takes no share limit")
    if not args.frozen_only and None in limits:
        parser.error("--touched-max and --slvt-max are required")

    start, start_hard = read_components(args.start)

    # Macros and partitions
    if args.frozen_only:
        offenders = check_frozen(start_hard, args.start, args.rounds + [args.final], {})
        if offenders:
            print(f"FROZEN INSTANCES FAIL: {len(offenders)} changed")
            return 1
        print("FROZEN INSTANCES PASS")
        return 0

    final, final_hard = read_components(args.final)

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

    offenders = check_frozen(start_hard, args.start, args.rounds + [args.final], {args.final: final_hard})

    failures = []
    if touched_pct > args.touched_max:
        failures.append("touched share")
    if slvt_pct > args.slvt_max:
        failures.append("SLVT share")
    if offenders:
        failures.append(f"frozen instances ({len(offenders)} changed)")
    if failures:
        print("ECO TARGETS FAIL: " + ", ".join(failures))
        return 1
    print("ECO TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
