#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_timing.py  Summary of a stage's timing sessions
# ---------------------------------------------------------------------------

import shlex
import sys
from pathlib import Path

SESSIONS = ["func_WC", "func_BC", "shift_WC", "shift_BC"]
FLAT_SESSIONS = ["func_flat_BC", "shift_flat_BC"]
FLAT_SLOW_SESSIONS = ["func_flat_WC", "shift_flat_WC"]


def read_session(path, hold_target=None):
    worst = {}
    misses = []
    complete = False
    for line in path.read_text().splitlines():
        fields = shlex.split(line)
        if not fields:
            continue
        kind = fields[0]
        if kind in ("worst_setup", "worst_hold"):
            worst[kind[6:]] = float(fields[1])
        elif kind in ("setup", "hold", "partition_hold", "partition_setup"):
            slack = float(fields[2])
            if slack < 0:
                misses.append((kind, slack, fields[1]))
            elif hold_target is not None and kind == "hold" and slack < hold_target:
                # A flat session's hold line names a pin that the top can
                # delay (its own endpoint or a partition's input pin); a
                # port (fourth field 1) is left to the port budget.
                if len(fields) != 4 or fields[3] not in ("0", "1"):
                    raise ValueError(f"{path}: hold line without its port flag: {line}")
                if fields[3] == "0":
                    misses.append(("hold_target", slack, fields[1]))
        elif kind == "end":
            complete = True
        elif kind != "mode":
            raise ValueError(f"{path}: unparsed line: {line}")
    if not complete or set(worst) != {"setup", "hold"}:
        raise ValueError(f"{path}: incomplete")
    return worst, misses


def main():
    arguments = sys.argv[1:]
    flat = "--flat" in arguments
    flat_slow = "--flat-slow" in arguments
    arguments = [argument for argument in arguments if argument not in ("--flat", "--flat-slow")]
    # --flat-hold-target PS: a hold line of a flat session at the fast corner
    # under PS ps is a miss too, so that the stage mends it, and the stage's
    # flat hold ends at PS or more wherever the top can add a cell.
    hold_target = None
    if "--flat-hold-target" in arguments:
        index = arguments.index("--flat-hold-target")
        try:
            hold_target = float(arguments[index + 1])
        except (IndexError, ValueError):
            print("eco_timing.py: --flat-hold-target needs a figure in ps", file=sys.stderr)
            return 2
        del arguments[index:index + 2]
    if len(arguments) != 1 or (flat_slow and not flat) or (hold_target is not None and not flat):
        print("usage: eco_timing.py FOLDER [--flat [--flat-slow] [--flat-hold-target PS]]", file=sys.stderr)
        return 2
    folder = Path(arguments[0])
    met = True
    all_misses = []
    for session in SESSIONS + (FLAT_SESSIONS if flat else []) + (FLAT_SLOW_SESSIONS if flat_slow else []):
        path = folder / f"{session}.txt"
        if not path.is_file():
            print(f"{path}: missing", file=sys.stderr)
            return 2
        try:
            worst, misses = read_session(path, hold_target if session in FLAT_SESSIONS else None)
        except ValueError as error:
            print(error, file=sys.stderr)
            return 2
        mode, corner = session.rsplit("_", 1)
        print(f"session {mode} {corner} setup {worst['setup']:.1f} hold {worst['hold']:.1f} "
              f"misses {len(misses)}")
        if worst["setup"] < 0 or worst["hold"] < 0 or misses:
            met = False
        all_misses += [(kind, slack, pin, mode, corner) for kind, slack, pin in misses]
    for kind, slack, pin, mode, corner in sorted(all_misses, key=lambda m: m[1])[:20]:
        print(f"miss {kind} {slack:.1f} {pin} {mode} {corner}")
    print(f"verdict {'met' if met else 'missed'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
