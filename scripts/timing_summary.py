#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_summary.py  Tables and verdicts of flat timing and clocks
# ---------------------------------------------------------------------------

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SCOPES = ("cxp_slice", "cxp_tracker", "cxp_top", "flat")

# Partition port registers against the top's mean arrival. The window is the
# one that sign-off gives port registers within a level on ASAP7: 5% of the
# period, and never less than 30 ps.
PORT_WINDOW_PCT = 5.0
PORT_WINDOW_MIN_PS = 30.0


# ===========================================================================
# Inputs
# ===========================================================================

def read_result(path):
    """Key and value lines of one session; repeated keys collect in lists."""
    if not os.path.exists(path):
        return None
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                values.setdefault(words[0], []).append(words[1:])
    return values


def first(values, key, default=None):
    return values[key][0][0] if key in values and values[key][0] else default


def log_tail(path, count=8):
    if not os.path.exists(path):
        return [f"no log at {path}"]
    with open(path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    return lines[-count:]


def spef_faults(path):
    """Lines of the SPEF files that the session could not place on the netlist."""
    if not os.path.exists(path):
        return 0, ""
    count = 0
    example = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if ".spef line" in line and ("Warning" in line or "Error" in line):
                count += 1
                example = example or line.strip()
    return count, example


def read_pending(path, prefix):
    rows = {}
    if not path:
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith(prefix):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# ===========================================================================
# Verdicts
# ===========================================================================

class Verdicts:
    def __init__(self, pending):
        self.items = []
        self.pending = pending

    def add(self, key, passed, text):
        if passed:
            self.items.append((key, "PASS", text))
        elif key in self.pending:
            self.items.append((key, "OPEN", f"{text}; pending: {self.pending[key]}"))
        else:
            self.items.append((key, "FAIL", text))

    def finish(self, note=""):
        used = {key for key, _, _ in self.items}
        for key in self.pending:
            if key not in used:
                self.items.append((key, "FAIL", "pending row for an item that this run does not have"))
        for key, verdict, _ in list(self.items):
            if verdict == "PASS" and key in self.pending:
                self.items.append((key, "FAIL", "pending row under which nothing fails: remove it"))
        width = max(len(key) for key, _, _ in self.items)
        print()
        for key, verdict, text in self.items:
            print(f"{verdict:<5} {key:<{width}}  {text}")
        failed = sum(1 for _, verdict, _ in self.items if verdict == "FAIL")
        opened = sum(1 for _, verdict, _ in self.items if verdict == "OPEN")
        result = "FAIL" if failed else ("OPEN" if opened else "PASS")
        print(f"\nRESULT {result}  {failed} of {len(self.items)} items failed, {opened} pending{note}")
        return 1 if failed else 0


def figure(value):
    return "-" if value is None else value


# ===========================================================================
# Flat timing
# ===========================================================================

def flat(folder, pending_path):
    verdicts = Verdicts(read_pending(pending_path, "flat_timing."))
    sessions = {}
    header = (f"{'mode':<6} {'corner':<6} {'parasitics':<10} {'clocks':<10} "
              f"{'setup WNS':>10} {'TNS':>10} {'ends':>6} {'hold WNS':>9} {'TNS':>8} {'ends':>5} "
              f"{'unclocked':>9} {'unannotated':>11}")
    print("Flat timing of cxp_top with four cxp_slice and one cxp_tracker (ps)\n")
    print(header)
    print("-" * len(header))
    estimated = set()
    for mode in MODES:
        for corner in CORNERS:
            base = os.path.join(folder, f"{mode}_{corner}")
            values = read_result(base + ".result")
            name = f"{mode}.{corner}"
            if values is None or first(values, "done") != "1":
                print(f"{mode:<6} {CORNER_NAMES[corner]:<6} did not finish")
                tail = "; ".join(log_tail(base + ".log", 3))
                verdicts.add(f"flat_timing.{name}.run", False, f"could not run: {tail}")
                continue
            sessions[(mode, corner)] = values
            parasitics = first(values, "parasitics")
            if parasitics != "extracted":
                estimated.add(parasitics)
            print(f"{mode:<6} {CORNER_NAMES[corner]:<6} {parasitics:<10} {first(values, 'clocks'):<10} "
                  f"{first(values, 'setup_wns'):>10} {first(values, 'setup_tns'):>10} "
                  f"{first(values, 'setup_violations'):>6} {first(values, 'hold_wns'):>9} "
                  f"{first(values, 'hold_tns'):>8} {first(values, 'hold_violations'):>5} "
                  f"{first(values, 'unclocked_registers'):>9} "
                  f"{first(values, 'unannotated_loaded_drivers'):>11}")

    crossings = []
    for (mode, corner), values in sessions.items():
        for check in ("setup", "hold"):
            for words in values.get(f"{check}_crossing", []):
                pair, slack, failing, start, end = words
                crossings.append((float(slack), check, mode, CORNER_NAMES[corner], pair,
                                  int(failing), start, end))
    crossings.sort()
    print("\nWorst path of each crossing between levels, every failing one and the 12 worst "
          "that pass (ends: failing endpoints)\n")
    header = f"{'slack':>8} {'check':<5} {'mode':<5} {'cnr':<3} {'crossing':<22} {'ends':>5}  path"
    print(header)
    print("-" * len(header))
    shown = [c for c in crossings if c[0] < 0] or []
    shown += [c for c in crossings if c[0] >= 0][:12]
    for slack, check, mode, corner, pair, failing, start, end in shown:
        print(f"{slack:>8.1f} {check:<5} {mode:<5} {corner:<3} {pair:<22} {failing:>5}  {start} to {end}")

    print("\nWorst endpoints of each session, crossing or not\n")
    header = f"{'slack':>8} {'check':<5} {'mode':<5} {'cnr':<3}  path"
    print(header)
    print("-" * len(header))
    for (mode, corner), values in sorted(sessions.items()):
        for check in ("setup", "hold"):
            for slack, start, end in values.get(f"{check}_worst", [])[:3]:
                print(f"{float(slack):>8.1f} {check:<5} {mode:<5} {CORNER_NAMES[corner]:<3}  {start} to {end}")

    for (mode, corner), values in sorted(sessions.items()):
        name = f"{mode}.{corner}"
        for check in ("setup", "hold"):
            wns = float(first(values, f"{check}_wns"))
            ends = first(values, f"{check}_violations")
            verdicts.add(f"flat_timing.{name}.{check}", wns >= 0,
                         f"WNS {wns:.1f} ps, TNS {first(values, f'{check}_tns')} ps, {ends} endpoints failing")
        unclocked = int(first(values, "unclocked_registers"))
        verdicts.add(f"flat_timing.{name}.clocked", unclocked == 0,
                     f"{unclocked} register clock pins reached by no clock")
        unread, example = spef_faults(os.path.join(folder, f"{mode}_{corner}.log"))
        unannotated = int(first(values, "unannotated_loaded_drivers"))
        if first(values, "parasitics") != "extracted":
            unannotated = 0
        verdicts.add(f"flat_timing.{name}.parasitics", unannotated == 0 and unread == 0,
                     f"{unread} SPEF lines not read, {unannotated} drivers of loaded nets "
                     f"without extracted parasitics" + (f"; first: {example}" if example else ""))

    print("\nNote: the SDC's port budgets count from the mean clock arrival of every register "
          "in the session, which flat includes the partitions' registers.")
    note = ""
    if estimated:
        note = (f"; parasitics {', '.join(sorted(estimated))}, not extracted, "
                "so these are no sign-off figures")
    return verdicts.finish(note)


# ===========================================================================
# Clock report
# ===========================================================================

def clock(folder, pending_path):
    verdicts = Verdicts(read_pending(pending_path, "clock_report."))
    table = {}
    deviations = {}
    periods = {}
    states = set()
    for scope in SCOPES:
        for corner in CORNERS:
            base = os.path.join(folder, f"{scope}_{corner}")
            values = read_result(base + ".result")
            if values is None or first(values, "done") != "1":
                tail = "; ".join(log_tail(base + ".log", 3))
                verdicts.add(f"clock_report.{scope}.{corner}.run", False, f"could not run: {tail}")
                continue
            states.add((first(values, "clocks"), first(values, "parasitics")))
            unread, example = spef_faults(base + ".log")
            verdicts.add(f"clock_report.{scope}.{corner}.parasitics", unread == 0,
                         f"{unread} SPEF lines not read" + (f"; first: {example}" if example else ""))
            periods[corner] = float(first(values, "period"))
            for words in values.get("group", []):
                name, count, low, mean, high = words
                table.setdefault((scope, name), {})[corner] = (count, low, mean, high)
            for words in values.get("deviation", []):
                name, count, worst = words
                deviations.setdefault(name, {})[corner] = (count, worst)

    print("Clock insertion delay at the rising edge, latest arrival with derates (ps)\n")
    header = f"{'scope':<11} {'group':<25}"
    for corner in CORNERS:
        header += f" | {CORNER_NAMES[corner] + ' pins':>8} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}"
    print(header)
    print("-" * len(header))
    for (scope, name), corners in table.items():
        line = f"{scope:<11} {name:<25}"
        for corner in CORNERS:
            count, low, mean, high = corners.get(corner, ("-", "-", "-", "-"))
            skew = f"{float(high) - float(low):.1f}" if low not in ("-", None) else "-"
            line += f" | {count:>8} {low:>7} {mean:>7} {high:>7} {skew:>6}"
        print(line)

    if deviations:
        print("\nPartition port registers against the mean of the top's registers, flat (ps)\n")
        header = f"{'partition':<25}" + "".join(f" | {CORNER_NAMES[c] + ' worst':>9} {'window':>7}"
                                               for c in CORNERS)
        print(header)
        print("-" * len(header))
        for name, corners in deviations.items():
            line = f"{name:<25}"
            for corner in CORNERS:
                count, worst = corners.get(corner, ("-", "-"))
                window = window_ps(periods.get(corner))
                line += f" | {worst:>9} {window:>7.1f}"
            print(line)

    tree = all(clocks == "propagated" for clocks, _ in states) and states
    if not tree:
        verdicts.add("clock_report.tree", False,
                     "no clock tree in some scope (clocks " + ", ".join(sorted(c for c, _ in states)) + ")")
    for corner in CORNERS:
        window = window_ps(periods.get(corner))
        found = [(name, corners[corner]) for name, corners in deviations.items() if corner in corners]
        if not found:
            verdicts.add(f"clock_report.cross_level.{corner}", False,
                         "no flat figures of partition port registers")
            continue
        worst_name, (_, worst) = max(found, key=lambda item: abs(float(item[1][1]))
                                     if item[1][1] != "-" else float("inf"))
        passed = worst != "-" and abs(float(worst)) <= window
        verdicts.add(f"clock_report.cross_level.{corner}", passed,
                     f"{worst_name} {worst} ps from the top's mean, window {window:.1f} ps")

    bare = {state for state in states if state[0] == "bare"}
    note = "; clocks propagated on the bare clock nets of a placed database" if bare else ""
    return verdicts.finish(note)


def window_ps(period):
    if period is None:
        return float("nan")
    return max(PORT_WINDOW_PCT / 100.0 * period, PORT_WINDOW_MIN_PS)


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Summarise flat timing or the clock report.")
    parser.add_argument("kind", choices=("flat", "clock"))
    parser.add_argument("folder", help="folder of the sessions' .result and .log files")
    parser.add_argument("--pending", help="pending list with rows of this report")
    args = parser.parse_args()
    if args.kind == "flat":
        return flat(args.folder, args.pending)
    return clock(args.folder, args.pending)


if __name__ == "__main__":
    sys.exit(main())
