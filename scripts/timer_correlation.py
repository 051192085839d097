#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timer_correlation.py  Endpoint slack differences between two timers
# ---------------------------------------------------------------------------

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

CLASSES = ["top_internal", "input_port", "into_partition", "out_of_partition",
           "output_port", "scan_shift"]
HOLD_LIMITS = [8.0, 15.0, 23.0]
CHECKS = ["hold", "setup"]

# Record kinds of sign-off's sta.tsv that hold no endpoint slack
SIGNOFF_OTHER = {"warning", "included", "call", "pin_latency", "no_view", "cell_arc", "cell",
                 "unannotated", "loaded", "derived", "clock", "register", "nearest",
                 "width", "origin", "reference", "port", "macro_pin", "pad", "diode", "sdc"}


class InputError(Exception):
    pass


# ===========================================================================
# Readers
# ===========================================================================

class Timing:
    def __init__(self, label, complete=True):
        self.label = label
        self.complete = complete
        self.ends = {check: {} for check in CHECKS}
        self.paths = {check: {} for check in CHECKS}
        self.arrivals = {check: {} for check in CHECKS}

    def add(self, check, pin, slack, start, path=None):
        known = self.ends[check].get(pin)
        if known is None or slack < known[0]:
            self.ends[check][pin] = (slack, start)
            if path is not None:
                self.paths[check][pin] = path


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.nets = {}
        self.by_instance = {}

    def connect(self, net, name, direction, is_port):
        entry = self.nets.setdefault(net, {"drivers": [], "members": []})
        entry["members"].append(name)
        if (direction == "INPUT") == is_port:
            entry["drivers"].append(name)

    def add_pin(self, name, direction, net):
        self.pins[name] = (direction, net)
        instance, pin = name.rsplit("/", 1)
        self.by_instance.setdefault(instance, {})[pin] = (direction, net)
        self.connect(net, name, direction, False)

    def partitions(self):
        return {name for name, cell in self.cells.items() if cell[1] == "block"}


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    return lines


def read_flow(path, slow, fast):
    """timer_correlation.tcl output: slacks of every corner and the netlist."""
    checks = {(slow, "max"): "setup", (fast, "min"): "hold"}
    timing = Timing(f"flow:{path}")
    netlist = Netlist()
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if ended:
                raise ValueError("text after end")
            if kind == "slack" and len(fields) == 9:
                corner, side, _, _, slack, pin, start, pins = fields[1:]
                if side not in ("max", "min"):
                    raise ValueError(f"side {side}")
                check = checks.get((corner, side))
                if check:
                    timing.add(check, pin, float(slack), start, pins.split(" "))
            elif kind == "cell" and len(fields) == 6:
                netlist.cells[fields[1]] = (fields[2], fields[3], float(fields[4]), float(fields[5]))
            elif kind == "pin" and len(fields) == 4:
                netlist.add_pin(fields[1], fields[2], fields[3])
            elif kind == "port" and len(fields) == 4:
                netlist.ports[fields[1]] = (fields[2], fields[3])
                netlist.connect(fields[3], fields[1], fields[2], True)
            elif kind == "sink" and len(fields) == 4:
                for check, corner in (("setup", slow), ("hold", fast)):
                    if fields[1] == corner:
                        timing.arrivals[check][fields[2]] = float(fields[3])
            elif kind == "worst" and len(fields) == 4:
                float(fields[3])
            elif kind == "session" and len(fields) == 5:
                if not {slow, fast} <= set(fields[4].split()):
                    raise ValueError(f"corners {fields[4]} lack {slow} or {fast}")
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError("unparsed line")
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}: {line[:120]}")
    if not ended:
        raise InputError(f"{path}: no end line")
    for check in CHECKS:
        if not timing.ends[check]:
            raise InputError(f"{path}: no {check} endpoint at corner {fast if check == 'hold' else slow}")
    if not netlist.cells:
        raise InputError(f"{path}: no cells")
    return timing, netlist


def read_signoff_corner(path, check, timing):
    side = {"setup": "max", "hold": "min"}[check]
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if ended:
                raise ValueError("text after end")
            if kind == "slack" and len(fields) == 7:
                if fields[1] not in ("max", "min"):
                    raise ValueError(f"side {fields[1]}")
                if fields[1] == side:
                    timing.add(check, fields[5], 1000.0 * float(fields[4]), fields[6])
            elif kind == "sink" and len(fields) == 4:
                timing.arrivals[check][fields[2]] = 1000.0 * float(fields[3])
            elif kind == "worst" and len(fields) == 3:
                float(fields[2])
            elif kind == "end" and len(fields) == 1:
                ended = True
            elif kind not in SIGNOFF_OTHER:
                raise ValueError("unparsed line")
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}: {line[:120]}")
    if not ended:
        raise InputError(f"{path}: no end line")
    if not timing.ends[check]:
        raise InputError(f"{path}: no {check} endpoint")


def read_signoff(folder):
    """Sign-off's timing of one mode: FOLDER/SS/sta.tsv and FOLDER/FF/sta.tsv."""
    timing = Timing(f"signoff:{folder}")
    read_signoff_corner(Path(folder) / "SS" / "sta.tsv", "setup", timing)
    read_signoff_corner(Path(folder) / "FF" / "sta.tsv", "hold", timing)
    return timing


def tcl_words(line):
    """The words of a Tcl list as puts writes it: bare, or in braces."""
    words = []
    position = 0
    while True:
        while position < len(line) and line[position].isspace():
            position += 1
        if position == len(line):
            return words
        if line[position] == "{":
            depth = 0
            for end in range(position, len(line)):
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                if depth == 0:
                    break
            if depth != 0 or (end + 1 < len(line) and not line[end + 1].isspace()):
                raise ValueError("unbalanced braces")
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end


def read_stage(slow_path, fast_path):
    """stage_timing.tcl or flat_timing.tcl output, which lists only the endpoints under its margins."""
    timing = Timing(f"stage:{slow_path},{fast_path}", complete=False)
    for path, check in ((slow_path, "setup"), (fast_path, "hold")):
        ended = False
        for number, line in enumerate(read_lines(path), 1):
            try:
                fields = tcl_words(line)
                kind = fields[0] if fields else ""
                if ended:
                    raise ValueError("text after end")
                if kind == "mode" and len(fields) == 4:
                    pass
                elif kind in ("worst_setup", "worst_hold") and len(fields) == 2:
                    float(fields[1])
                elif kind == "setup" and len(fields) == 3:
                    if check == "setup":
                        timing.add("setup", fields[1], float(fields[2]), "")
                elif kind == "hold" and len(fields) == 4:
                    if check == "hold":
                        timing.add("hold", fields[1], float(fields[2]), "")
                elif kind == "partition_hold" and len(fields) == 3:
                    float(fields[2])
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError("unparsed line")
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}: {line[:120]}")
        if not ended:
            raise InputError(f"{path}: no end line")
    return timing


def read_source(spec, slow, fast):
    kind, _, rest = spec.partition(":")
    if kind == "flow":
        return read_flow(rest, slow, fast)
    if kind == "signoff":
        return read_signoff(rest), None
    if kind == "stage":
        paths = rest.split(",")
        if len(paths) != 2:
            raise InputError(f"{spec}: stage wants SLOW_FILE,FAST_FILE")
        return read_stage(*paths), None
    raise InputError(f"{spec}: source is not flow:, signoff: or stage:")


# ===========================================================================
# Matching
# ===========================================================================

class Matcher:
    """Tells whether an endpoint's timing rests on the same cells, nets and
    placement in both databases."""

    def __init__(self, left, right, tolerance):
        self.left = left
        self.right = right
        self.tolerance = tolerance
        self.clock_cache = {}

    def same_cell(self, instance):
        mine = self.left.cells.get(instance)
        theirs = self.right.cells.get(instance)
        if mine is None or theirs is None or mine[:2] != theirs[:2]:
            return False
        return abs(mine[2] - theirs[2]) + abs(mine[3] - theirs[3]) <= self.tolerance

    def members(self, netlist, net):
        found = []
        for member in netlist.nets.get(net, {"members": []})["members"]:
            instance = member.rsplit("/", 1)[0] if member in netlist.pins else ""
            found.append((member, netlist.cells[instance][2:] if instance else ()))
        return sorted(found)

    def same_net(self, net):
        mine = self.members(self.left, net)
        theirs = self.members(self.right, net)
        if [name for name, _ in mine] != [name for name, _ in theirs] or not mine:
            return False
        for (_, here), (_, there) in zip(mine, theirs):
            if here and abs(here[0] - there[0]) + abs(here[1] - there[1]) > self.tolerance:
                return False
        return True

    def same_pin(self, pin):
        if pin in self.left.ports:
            return pin in self.right.ports and self.same_net(self.left.ports[pin][1])
        if pin not in self.left.pins or pin not in self.right.pins:
            return False
        if self.left.pins[pin] != self.right.pins[pin]:
            return False
        return self.same_cell(pin.rsplit("/", 1)[0]) and self.same_net(self.left.pins[pin][1])

    def clock_pin(self, instance):
        for name in ("CLK", "clk"):
            if name in self.left.by_instance.get(instance, {}):
                return f"{instance}/{name}"
        return None

    def same_clock(self, pin):
        """The clock network from the port down to a register's clock pin."""
        if pin in self.clock_cache:
            return self.clock_cache[pin]
        same = True
        waiting = [pin]
        seen = set()
        while waiting and same:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            if not self.same_pin(current):
                same = False
                break
            net = self.left.ports[current][1] if current in self.left.ports else self.left.pins[current][1]
            for driver in self.left.nets[net]["drivers"]:
                if driver in self.left.ports:
                    continue
                if not self.same_pin(driver):
                    same = False
                    break
                instance = driver.rsplit("/", 1)[0]
                kind = self.left.cells[instance][1]
                for name, (direction, _) in self.left.by_instance[instance].items():
                    if direction != "INPUT":
                        continue
                    if kind == "logic" or name in ("CLK", "clk"):
                        waiting.append(f"{instance}/{name}")
        self.clock_cache[pin] = same
        return same

    def path_reason(self, endpoint, path):
        """Empty when the path's cells, nets and both clocks are unchanged, else the reason."""
        for pin in path:
            if not self.same_pin(pin):
                return "path"
        launch = path[-1]
        if launch in self.left.pins and launch.rsplit("/", 1)[1] in ("CLK", "clk"):
            if not self.same_clock(launch):
                return "clock"
        if endpoint in self.left.pins:
            capture = self.clock_pin(endpoint.rsplit("/", 1)[0])
            if capture and not self.same_clock(capture):
                return "clock"
        return ""


# ===========================================================================
# Classes and statistics
# ===========================================================================

def is_scan(pin, start, mode, partitions):
    base = pin.rsplit("/", 1)[-1]
    if base in ("SI", "SE") or re.match(r"scan_(in|en|out)\b", base):
        return True
    if start in ("scan_en", "test_mode") or start.startswith("scan_in["):
        return True
    if "/" in start and start.split("/", 1)[0] in partitions:
        if re.match(r"scan_out\b", start.split("/", 1)[1]):
            return True
    return mode == "shift" and start == "rst_n"


def classify(pin, start, mode, partitions, inputs, outputs):
    if is_scan(pin, start, mode, partitions):
        return "scan_shift"
    if pin in outputs:
        return "output_port"
    if "/" in pin and pin.split("/", 1)[0] in partitions:
        return "into_partition"
    if "/" in start and start.split("/", 1)[0] in partitions:
        return "out_of_partition"
    if start in inputs:
        return "input_port"
    return "top_internal"


def exceeded_by(values, share):
    """The value that the given share of the values exceeds, by nearest rank."""
    ordered = sorted(values, reverse=True)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


# ===========================================================================
# Comparison
# ===========================================================================

def compare(arguments):
    slow, fast = arguments.corners.split(",")
    left, left_netlist = read_source(arguments.left, slow, fast)
    right, right_netlist = read_source(arguments.right, slow, fast)
    if arguments.left_netlist:
        path_source, left_netlist = read_flow(arguments.left_netlist, slow, fast)
    else:
        path_source = left
    if arguments.right_netlist:
        right_netlist = read_flow(arguments.right_netlist, slow, fast)[1]
    if left_netlist is None or right_netlist is None:
        raise InputError("each side needs a netlist: a flow: source or --left-netlist, --right-netlist")
    partitions = left_netlist.partitions() | right_netlist.partitions()
    if not partitions:
        raise InputError("no partition instance in either netlist")
    inputs = {name for name, (direction, _) in right_netlist.ports.items() if direction == "INPUT"}
    outputs = {name for name, (direction, _) in right_netlist.ports.items() if direction == "OUTPUT"}
    matcher = Matcher(left_netlist, right_netlist, arguments.move_tolerance)

    print(f"left    {left.label}")
    print(f"right   {right.label}")
    print(f"mode    {arguments.mode}, difference left minus right in ps, "
          f"move tolerance {arguments.move_tolerance} um")
    status = 0
    for check in CHECKS:
        common = sorted(set(left.ends[check]) & set(right.ends[check]))
        reasons = {"start": 0, "path": 0, "clock": 0, "no path": 0}
        groups = {name: [] for name in CLASSES}
        for pin in common:
            left_slack, left_start = left.ends[check][pin]
            right_slack, right_start = right.ends[check][pin]
            if left_start and right_start and left_start != right_start:
                reasons["start"] += 1
                continue
            start = left_start or right_start
            path = path_source.paths[check].get(pin)
            if not path or path_source.ends[check][pin][1] != start:
                reasons["no path"] += 1
                continue
            reason = matcher.path_reason(pin, path)
            if reason:
                reasons[reason] += 1
                continue
            name = classify(pin, start, arguments.mode, partitions, inputs, outputs)
            groups[name].append((left_slack - right_slack, pin, left_slack, right_slack))
        matched = sum(len(rows) for rows in groups.values())
        print(f"{check:6s}  endpoints left {len(left.ends[check])}, right {len(right.ends[check])}, "
              f"common {len(common)}, matched {matched}; left out: "
              + ", ".join(f"{reason} {count}" for reason, count in reasons.items()))
        if matched == 0:
            print(f"{check}: no endpoint matched", file=sys.stderr)
            status = 1
            continue
        near = arguments.near_hold if check == "hold" else arguments.near_setup
        print(f"{check:6s}  {'class':17s} {'count':>6s} {'worst':>8s} {'1%':>8s} {'5%':>8s} "
              f"{'median':>8s} {'least':>8s} {'near':>6s} {'worst':>8s}  worst endpoint (left, right)")
        for name in CLASSES:
            rows = groups[name]
            if not rows:
                print(f"{check:6s}  {name:17s} {0:6d}")
                continue
            differences = [row[0] for row in rows]
            worst = max(rows)
            close = [row[0] for row in rows if row[2] < near]
            close_worst = f"{max(close):8.2f}" if close else f"{'-':>8s}"
            print(f"{check:6s}  {name:17s} {len(rows):6d} {worst[0]:8.2f} "
                  f"{exceeded_by(differences, 0.01):8.2f} {exceeded_by(differences, 0.05):8.2f} "
                  f"{statistics.median(differences):8.2f} {min(differences):8.2f} "
                  f"{len(close):6d} {close_worst}  {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f})")
        ranked = sorted((row for rows in groups.values() for row in rows), reverse=True)
        for difference, pin, left_slack, right_slack in ranked[:arguments.list_worst]:
            print(f"{check:6s}  optimistic {difference:8.2f} {left_slack:9.2f} {right_slack:9.2f}  {pin}")

    # Register clock arrivals, where both sides give them
    for check in CHECKS:
        shared = sorted(set(left.arrivals[check]) & set(right.arrivals[check]))
        if not shared:
            continue
        differences = [left.arrivals[check][pin] - right.arrivals[check][pin] for pin in shared]
        print(f"clock   {check} corner, arrival left minus right at {len(shared)} registers: "
              f"most {max(differences):.2f}, 1% {exceeded_by(differences, 0.01):.2f}, "
              f"median {statistics.median(differences):.2f}, least {min(differences):.2f}, "
              f"spread {max(differences) - min(differences):.2f}")

    # Hold endpoints under each limit, on every endpoint and on those both sides time
    if left.complete and right.complete:
        common = set(left.ends["hold"]) & set(right.ends["hold"])
        for limit in HOLD_LIMITS:
            counts = []
            for timing in (left, right):
                every = sum(1 for slack, _ in timing.ends["hold"].values() if slack < limit)
                shared = sum(1 for pin in common if timing.ends["hold"][pin][0] < limit)
                counts += [every, shared]
            print(f"hold    under {limit:4.1f} ps: left {counts[0]:5d} ({counts[1]} common), "
                  f"right {counts[2]:5d} ({counts[3]} common)")
    return status


def main():
    parser = argparse.ArgumentParser(
        description="Endpoint slack of LEFT minus RIGHT, for endpoints whose worst path, "
                    "its nets and its clocks are unchanged between the two databases.")
    parser.add_argument("--left", required=True, help="flow:TSV, signoff:MODE_FOLDER or stage:SLOW,FAST")
    parser.add_argument("--right", required=True, help="as --left")
    parser.add_argument("--left-netlist", help="timer_correlation.tcl output of the left database")
    parser.add_argument("--right-netlist", help="timer_correlation.tcl output of the right database")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--corners", default="WC,BC", help="slow and fast corner of flow sources")
    parser.add_argument("--move-tolerance", type=float, default=0.0, help="um")
    parser.add_argument("--near-hold", type=float, default=50.0,
                        help="ps; the near columns take endpoints whose left hold slack is under it")
    parser.add_argument("--near-setup", type=float, default=100.0, help="ps, as --near-hold")
    parser.add_argument("--list-worst", type=int, default=0)
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except InputError as error:
        print(error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
