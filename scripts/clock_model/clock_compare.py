#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_compare.py  Estimated against routed clock nets of the top
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys


def clean(name):
    return name.replace("\\", "")


def read_spef(path, wanted=None):
    """Per net: wire cap (fF), resistance sum (ohm), Elmore wire delay to each
    load pin (ps, with the load pin caps given later) and the resistance on the
    way to each load."""
    c_scale = {"PF": 1000.0, "FF": 1.0}
    r_scale = {"OHM": 1.0, "KOHM": 1000.0}
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if not line:
                continue
            if line.startswith("*C_UNIT"):
                c_unit = c_scale[line.split()[2]]
                continue
            if line.startswith("*R_UNIT"):
                r_unit = r_scale[line.split()[2]]
                continue
            if line == "*NAME_MAP":
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = clean(names.get(fields[1], fields[1]))
                if wanted is not None and name not in wanted:
                    net = None
                    section = "skip"
                    continue
                net = {"total": float(fields[2]) * c_unit, "cap": collections.defaultdict(float),
                       "res": [], "driver": None, "loads": [], "coupling": 0.0, "pins": set()}
                nets[name] = net
                section = None
                continue
            if section == "skip" and not line.startswith("*END"):
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if line in ("*CONN", "*CAP", "*RES"):
                section = line[1:].lower()
                continue
            if line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                section = "ports"
                continue
            if section == "map":
                if line.startswith("*"):
                    key, value = line.split(None, 1)
                    names[key] = value
                    continue
                section = None
            if net is None:
                continue
            fields = line.split()
            if section == "conn":
                node = node_name(fields[1], names)
                net["pins"].add(node)
                if fields[2] == "O" or (fields[0] == "*P" and fields[2] == "I"):
                    net["driver"] = node
                else:
                    net["loads"].append(node)
            elif section == "cap":
                if len(fields) == 3:
                    net["cap"][node_name(fields[1], names)] += float(fields[2]) * c_unit
                else:
                    # Coupling counted to ground on this net's own node
                    first = node_name(fields[1], names)
                    second = node_name(fields[2], names)
                    own = first if first.startswith(name + ":") or first in net["pins"] else second
                    net["cap"][own] += float(fields[3]) * c_unit
                    net["coupling"] += float(fields[3]) * c_unit
            elif section == "res":
                net["res"].append((node_name(fields[1], names), node_name(fields[2], names),
                                   float(fields[3]) * r_unit))
    return nets


def node_name(token, names):
    if ":" in token:
        head, tail = token.rsplit(":", 1)
        return clean(names.get(head, head)) + ":" + tail
    return clean(names.get(token, token))


def elmore(net, pin_caps):
    """Elmore delay (ps) and path resistance (ohm) from driver to each load."""
    graph = collections.defaultdict(list)
    for a, b, r in net["res"]:
        if a == b:
            continue
        graph[a].append((b, r))
        graph[b].append((a, r))
    root = net["driver"]
    cap = dict(net["cap"])
    for load in net["loads"]:
        cap[load] = cap.get(load, 0.0) + pin_caps.get(load, 0.0)
    if root is None or root not in graph:
        return {}, {}
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, r in graph[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    down = {node: cap.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        down[parent[node][0]] += down[node]
    delay = {root: 0.0}
    path_r = {root: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * down[node] / 1000.0
        path_r[node] = path_r[up] + r
    return ({load: delay.get(load) for load in net["loads"]},
            {load: path_r.get(load) for load in net["loads"]})


def read_netcap(path):
    nets = {}
    name = None
    loads = {}
    with open(path) as report:
        for line in report:
            if line.startswith("=== "):
                name = clean(line[4:].strip())
                nets[name] = {"pin": 0.0, "wire": 0.0, "loads": {}}
                continue
            if name is None:
                continue
            match = re.match(r"\s*(Pin|Wire) capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?", line)
            if match:
                value = float(match.group(3) or match.group(2))
                nets[name]["pin" if match.group(1) == "Pin" else "wire"] = value
                continue
            match = re.match(r"\s*(\S+) input \(\S+\) ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?", line)
            if match:
                nets[name]["loads"][clean(match.group(1))] = float(match.group(3) or match.group(2))
    return nets


def read_pins(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("driver_arrival", "load_arrival", "load_slew"):
                row[key] = None if row[key] == "-" else float(row[key])
            row["net"] = clean(row["net"])
            row["driver"] = clean(row["driver"])
            row["load"] = clean(row["load"])
            rows.append(row)
    return rows


def read_wires(path):
    nets = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            nets[clean(row["net"])] = row
    return nets


def read_taps(path):
    taps = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if "_delay_" in row["tap"]:
                continue
            taps[row["tap"]] = row
    return taps


def read_registers(path):
    registers = {}
    with open(path) as table:
        for line in table:
            pin, tap, leaf, arrival = line.rstrip("\n").split("\t")
            registers[clean(pin)] = (tap, clean(leaf), None if arrival == "-" else float(arrival))
    return registers


# ===========================================================================
# Net classes
# ===========================================================================

def classify(pins):
    """Class of each clock net: trunk, tap, delay (ahead of or behind a tap),
    tree level under a top tap (1 is the tap net after its chain), leaf."""
    loads_of = collections.defaultdict(list)
    driver_of = {}
    for row in pins:
        loads_of[row["net"]].append(row)
        driver_of[row["net"]] = row["driver"]
    output_net = {}
    for row in pins:
        inst = row["driver"].rsplit("/", 1)[0]
        output_net[inst] = row["net"]
    classes = {}
    for net in loads_of:
        sinks = [r for r in loads_of[net] if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", r["load_cell"])
                 or r["load"].endswith("/clk")]
        if net == "clk" or (net.startswith("clk_trunk_") and "_delay_" not in net):
            classes[net] = "trunk"
        elif re.fullmatch(r"clk_tap_[a-z0-9_]+_net", net) and "_delay_" not in net \
                and not net.startswith("clk_tap_top_"):
            classes[net] = "tap"
        elif "_delay_" in net and (net.startswith("clk_trunk_") or net.startswith("clk_tap_u_")):
            classes[net] = "delay ahead of tap"
        elif "_delay_" in net and net.startswith("clk_tap_top_"):
            classes[net] = "delay behind top tap"
        elif re.fullmatch(r"clk_tap_top_[a-z_]+_net", net):
            classes[net] = "tree 1"
        elif sinks:
            classes[net] = "leaf"
        elif "_delay_" in net:
            classes[net] = "delay in tree"
        else:
            classes[net] = "tree"
    # Tree depth below each top tap net
    for net, kind in list(classes.items()):
        if kind != "tree 1":
            continue
        frontier = [net]
        level = 1
        while frontier and level < 3:
            level += 1
            next_frontier = []
            for current in frontier:
                for row in loads_of[current]:
                    inst = row["load"].rsplit("/", 1)[0]
                    below = output_net.get(inst)
                    if below and classes.get(below) == "tree":
                        classes[below] = "tree %d" % level
                        next_frontier.append(below)
            frontier = next_frontier
    return classes, loads_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="prefix of the estimate's session outputs")
    parser.add_argument("--routed", required=True, help="prefix of the routed session outputs")
    parser.add_argument("--estimate-spef", required=True, help="SPEF of the estimate, or - for none")
    parser.add_argument("--routed-spef", required=True)
    parser.add_argument("--wires", required=True, help="clock_wires.tcl output of the routed odb")
    parser.add_argument("--placed-wires", required=True, help="clock_wires.tcl output of the estimated odb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    estimate_pins = read_pins(args.estimate + ".pins")
    routed_pins = read_pins(args.routed + ".pins")
    classes, loads_of = classify(routed_pins)
    estimate_classes, _ = classify(estimate_pins)
    wanted = set(classes) | set(estimate_classes)
    estimate_caps = read_netcap(args.estimate + ".netcap")
    routed_caps = read_netcap(args.routed + ".netcap")
    # A model run that re-estimates nets one by one leaves no SPEF
    estimate_spef = read_spef(args.estimate_spef, wanted) if args.estimate_spef != "-" else {}
    routed_spef = read_spef(args.routed_spef, wanted)
    wires = read_wires(args.wires)
    placed = read_wires(args.placed_wires)

    missing = [net for net in classes if net not in routed_spef and net != "clk"]
    if set(classes) != set(estimate_classes):
        print("clock nets differ between the two databases: %d only routed, %d only estimated"
              % (len(set(classes) - set(estimate_classes)), len(set(estimate_classes) - set(classes))))
    if missing:
        print("routed SPEF lacks %d clock nets, for example %s" % (len(missing), missing[:3]))

    def pin_caps(caps, net):
        return {load.replace("/", ":"): value for load, value in caps[net]["loads"].items()} if net in caps else {}

    estimate_by_net = collections.defaultdict(dict)
    for r in estimate_pins:
        estimate_by_net[r["net"]][r["load"]] = r
    routed_by_net = collections.defaultdict(dict)
    for r in routed_pins:
        routed_by_net[r["net"]][r["load"]] = r

    out = open(args.out, "w")
    header = ("net", "class", "loads", "hpwl", "routed", "layers", "C est", "C rte", "C/um est",
              "C/um rte", "R est", "R rte", "R/um rte", "Elm est", "Elm rte", "wire est", "wire rte",
              "drv est", "drv rte", "Cc rte")
    out.write("\t".join(header) + "\n")
    for net in sorted(classes, key=lambda n: (classes[n], n)):
        if net not in estimate_classes:
            continue
        kind = classes[net]
        e_spef = estimate_spef.get(net)
        r_spef = routed_spef.get(net)
        e_cap = estimate_caps.get(net, {}).get("wire", 0.0)
        r_cap = routed_caps.get(net, {}).get("wire", 0.0)
        e_res = sum(r for _, _, r in e_spef["res"]) if e_spef else 0.0
        r_res = sum(r for _, _, r in r_spef["res"]) if r_spef else 0.0
        e_elmore = elmore(e_spef, pin_caps(estimate_caps, net))[0] if e_spef else {}
        r_elmore = elmore(r_spef, pin_caps(routed_caps, net))[0] if r_spef else {}
        wire = wires.get(net, {})
        length = float(wire.get("routed_um", 0.0) or 0.0)
        layers = ",".join("%s:%.0f" % (layer, float(wire[layer])) for layer in ("M2", "M3", "M4", "M5", "M6", "M7")
                          if wire and float(wire[layer]) >= 0.5)
        hpwl = float(placed.get(net, {}).get("hpwl_um", 0.0) or 0.0)
        e_rows = estimate_by_net[net]
        r_rows = routed_by_net[net]
        common = [load for load in r_rows if load in e_rows]
        def worst(rows, loads):
            values = [rows[l]["load_arrival"] - rows[l]["driver_arrival"] for l in loads
                      if rows[l]["load_arrival"] is not None and rows[l]["driver_arrival"] is not None]
            return max(values) if values else float("nan")
        e_wire = worst(e_rows, common)
        r_wire = worst(r_rows, common)
        e_drv = e_rows[common[0]]["driver_arrival"] if common and e_rows[common[0]]["driver_arrival"] is not None else float("nan")
        r_drv = r_rows[common[0]]["driver_arrival"] if common and r_rows[common[0]]["driver_arrival"] is not None else float("nan")
        e_elm = max([v for v in e_elmore.values() if v is not None], default=float("nan"))
        r_elm = max([v for v in r_elmore.values() if v is not None], default=float("nan"))
        out.write("\t".join([net, kind, str(len(r_rows)), "%.1f" % hpwl, "%.1f" % length, layers or "-",
                             "%.2f" % e_cap, "%.2f" % r_cap,
                             "%.4f" % (e_cap / hpwl) if hpwl > 1 else "-",
                             "%.4f" % (r_cap / length) if length > 1 else "-",
                             "%.0f" % e_res, "%.0f" % r_res,
                             "%.1f" % (r_res / length) if length > 1 else "-",
                             "%.2f" % e_elm, "%.2f" % r_elm, "%.2f" % e_wire, "%.2f" % r_wire,
                             "%.2f" % e_drv, "%.2f" % r_drv,
                             "%.2f" % (r_spef["coupling"] if r_spef else 0.0)]) + "\n")
    out.close()


if __name__ == "__main__":
    main()
