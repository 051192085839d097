#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_arcs.py  Change of a block's Liberty arcs between two hand-offs
# ---------------------------------------------------------------------------
#
#   liberty_arcs.py OLD.lib NEW.lib
#
# For every pin and timing type (clock to output, setup, hold) in both
# views, takes the largest value of each timing group's tables, and prints
# the change (new minus old) over the pins of each interface (fab, lnk,
# ahb, scan, test, rst, other) as its smallest and largest value, in the
# views' time unit (ps for this project's views). It writes the table of
# doc/integration.rst section 12. A view that holds no timing group, or
# two views with no pin and timing type in common, is an error.
import collections
import re
import sys


def block_end(text, start):
    """Index after the brace that closes the block opened before start"""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise ValueError("unbalanced braces")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def parse(path):
    """(pin, timing type) -> largest table value"""
    with open(path) as stream:
        text = stream.read()
    arcs = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = text[pin.end():block_end(text, pin.end())]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.end():block_end(body, timing.end())]
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', group)
            kind = kind.group(1) if kind else "combinational"
            values = []
            for table in re.finditer(r"values\s*\(([^;]*)\)\s*;", group, re.S):
                values += [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(1))]
            if values:
                key = (pin.group(1), kind)
                arcs[key] = max(arcs.get(key, float("-inf")), max(values))
    if not arcs:
        raise SystemExit(f"liberty_arcs: no timing group in {path}")
    return arcs


def interface(pin):
    for prefix in ("fab", "lnk", "ahb", "scan", "test", "rst"):
        if pin.startswith(prefix + "_"):
            return prefix
    return "other"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: liberty_arcs.py OLD.lib NEW.lib")
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    common = set(old) & set(new)
    if not common:
        raise SystemExit("liberty_arcs: the views have no pin and timing type in common")
    changes = collections.defaultdict(list)
    for key in common:
        changes[(interface(key[0]), key[1])].append(new[key] - old[key])
    print(f"arcs: {len(old)} old, {len(new)} new, {len(common)} in both")
    for (group, kind), values in sorted(changes.items()):
        print(f"{group:6s} {kind:24s} pins {len(values):4d} change {min(values):+8.1f} to {max(values):+8.1f}")


if __name__ == "__main__":
    main()
