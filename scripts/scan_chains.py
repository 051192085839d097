#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py  Scan chain trace of gate-level netlists
# ---------------------------------------------------------------------------

"""Trace the scan chains of a level's netlist and write its shift testbench."""

import argparse
import json
import re
import sys
from pathlib import Path

# ===========================================================================
# Netlist reader
# ===========================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = {"input", "output", "inout"}
TYPES = {"wire", "reg", "logic", "signed", "tri", "supply0", "supply1"}
KEYWORDS = {"always", "begin", "end", "if", "else", "case", "endcase", "for",
            "initial", "posedge", "negedge", "or", "and", "not", "buf"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    for token in TOKEN.findall(strip_comments(text)):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> direction
        self.widths = {}         # declared name -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [bit nets, msb first]})
        self.assigns = []        # (left bits, right bits)


def read_range(tokens, position):
    """Reads [msb:lsb] at tokens[position]; returns (range, next position)."""
    if tokens[position] != "[":
        return None, position
    close = tokens.index("]", position)
    inside = tokens[position + 1:close]
    if ":" in inside:
        split = inside.index(":")
        return (int(inside[0]), int(inside[split + 1])), close + 1
    return (int(inside[0]), int(inside[0])), close + 1


def parse_modules(text):
    tokens = list(tokens_of(text))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        end = tokens.index("endmodule", position)
        parse_body(module, tokens[position + 2:end])
        modules[module.name] = module
        position = end + 1
    return modules


def parse_body(module, tokens):
    position = 0
    direction = None
    width = None
    while position < len(tokens):
        token = tokens[position]
        if token in DIRECTIONS:
            direction = token
            width = None
            position += 1
            continue
        if token in TYPES:
            position += 1
            continue
        if token == "[" and direction is not None:
            width, position = read_range(tokens, position)
            continue
        if token in (";", ")") and direction is not None:
            direction = None
            width = None
            position += 1
            continue
        if token == "," and direction is not None:
            position += 1
            continue
        if direction is not None and re.match(r"[A-Za-z_]", token):
            module.ports[token] = direction
            module.widths[token] = width
            position += 1
            continue
        if token == "assign":
            semicolon = tokens.index(";", position)
            statement = tokens[position + 1:semicolon]
            split = statement.index("=")
            module.assigns.append((statement[:split], statement[split + 1:]))
            position = semicolon + 1
            continue
        if (re.match(r"[A-Za-z_]", token) and position + 2 < len(tokens)
                and re.match(r"[A-Za-z_]", tokens[position + 1]) and tokens[position + 2] == "("
                and token not in KEYWORDS and tokens[position + 1] not in KEYWORDS):
            position = parse_instance(module, tokens, position)
            continue
        position += 1
    for name in list(module.widths):
        if name not in module.ports:
            module.widths.pop(name)


def parse_instance(module, tokens, position):
    master = tokens[position]
    name = tokens[position + 1]
    position += 3
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise ValueError(f"{module.name}: instance {name}: unexpected {tokens[position]!r}")
        pin = tokens[position + 1]
        close = position + 2
        depth = 0
        while True:
            if tokens[close] == "(":
                depth += 1
            elif tokens[close] == ")":
                depth -= 1
                if depth == 0:
                    break
            close += 1
        pins[pin] = tokens[position + 3:close]
        position = close + 1
    module.instances.append((master, name, pins))
    return tokens.index(";", position) + 1


def declare_wires(module, text):
    """Collects the ranges of wire declarations, for bus connections by name."""
    for match in re.finditer(r"^\s*wire\s+\[(\d+):(\d+)\]\s+([^;]+);", text, flags=re.M):
        for name in match.group(3).split(","):
            name = name.strip().lstrip("\\").strip()
            module.widths.setdefault(name, (int(match.group(1)), int(match.group(2))))


def expand(module, expression):
    """Bit nets of a connection expression, msb first."""
    bits = []
    position = 0
    items = [token for token in expression if token not in ("{", "}")]
    while position < len(items):
        token = items[position]
        if token == ",":
            position += 1
            continue
        constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            size = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", ""), base)
            bits += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "[":
            close = items.index("]", position + 1)
            inside = items[position + 2:close]
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits.append(f"{token}[{inside[0]}]")
            position = close + 1
            continue
        width = module.widths.get(token)
        if width is None:
            bits.append(token)
        else:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        position += 1
    return bits


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


# ===========================================================================
# Connectivity
# ===========================================================================

class Netlist:
    """Flat connectivity of one module: pins on each net, aliases merged."""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                self.union(a, b)
        self.loads = {}
        self.drivers = {}
        self.pins = {}           # instance -> {pin bit: net}
        self.masters = {}
        for master, name, pins in module.instances:
            self.masters[name] = master
            cell = library.get(master)
            connected = {}
            for pin, expression in pins.items():
                nets = expand(module, expression)
                if cell is not None and len(nets) > 1:
                    names = port_bits(cell, pin)
                elif len(nets) == 1:
                    names = [pin]
                else:
                    raise ValueError(f"{module.name}: {name}.{pin} has {len(nets)} bits and no model")
                if len(names) != len(nets):
                    raise ValueError(f"{module.name}: {name}.{pin} width {len(nets)} against {len(names)}")
                direction = "input"
                if cell is not None:
                    direction = cell.ports.get(pin)
                    if direction is None:
                        raise ValueError(f"{module.name}: {master} has no pin {pin}")
                for bit, net in zip(names, nets):
                    net = self.find(net)
                    connected[bit] = net
                    side = self.drivers if direction == "output" else self.loads
                    side.setdefault(net, []).append((name, bit))
            self.pins[name] = connected

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # keep a port bit or a constant as the representative
            if b.startswith("1'b") or b.split("[")[0] in self.module.ports:
                a, b = b, a
            self.parent[b] = a

    def net(self, name):
        return self.find(name)

    def port_nets(self, port):
        return {bit: self.find(bit) for bit in port_bits(self.module, port)}


# ===========================================================================
# Chain trace
# ===========================================================================

PASS_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERT_CELL = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
SCAN_CELL = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")


def reach(netlist, net, partitions, out_bits):
    """Chain sinks reachable from net through buffers and inverters.

    A sink is a scan flop's SI, a partition's scan_in pin or a scan_out
    port bit. Returns [(kind, instance or port bit, pin, inversion)]."""
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversion = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_bits:
            sinks.append(("port", out_bits[current], None, inversion))
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.masters[instance]
            if SCAN_CELL.match(master) and pin == "SI":
                pins = netlist.pins[instance]
                if pins.get("D") == current:
                    continue    # SI tied to its own D: off the chains
                sinks.append(("flop", instance, pin, inversion))
            elif master in partitions and pin.startswith("scan_in["):
                sinks.append(("partition", instance, pin, inversion))
            elif PASS_CELL.match(master) and pin == "A":
                stack.append((netlist.pins[instance]["Y"], inversion))
            elif INVERT_CELL.match(master) and pin == "A":
                stack.append((netlist.pins[instance]["Y"], inversion ^ 1))
    return sinks


def top_chain_route(chain):
    """Partition pin that a top chain must pass, as the interface assigns them."""
    if chain < 32:
        return [f"u_slice{chain // 8}.scan_in[{chain % 8}]"]
    if chain < 36:
        return [f"u_tracker.scan_in[{chain - 32}]"]
    return []


def trace_level(name, library, partitions):
    module = library[name]
    netlist = Netlist(module, library)
    faults = []

    # Full scan: no plain flop, every scan flop's SE on scan_en
    flops = sorted(i for i, m in netlist.masters.items() if SCAN_CELL.match(m))
    for instance, master in netlist.masters.items():
        if PLAIN_FLOP.match(master):
            faults.append(f"{instance} is a {master}, which has no scan input")
    if "scan_en" not in module.ports:
        faults.append("no scan_en port")
        enable_loads = set()
    else:
        enable_loads = set()
        stack = [netlist.net("scan_en")]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in netlist.loads.get(current, []):
                if PASS_CELL.match(netlist.masters[instance]) and pin == "A":
                    stack.append(netlist.pins[instance]["Y"])
                else:
                    enable_loads.add((instance, pin))
    for flop in flops:
        if (flop, "SE") not in enable_loads:
            faults.append(f"{flop}/SE is not driven from scan_en through buffers")

    # Chains, one a scan_in bit
    in_bits = port_bits(module, "scan_in") if "scan_in" in module.ports else []
    out_nets = netlist.port_nets("scan_out") if "scan_out" in module.ports else {}
    if not in_bits or len(in_bits) != len(out_nets):
        faults.append("scan_in and scan_out are missing or differ in width")
    out_bits = {}
    for bit, net in out_nets.items():
        if net in out_bits:
            faults.append(f"{bit} and {out_bits[net]} are one net")
        out_bits[net] = bit

    on_chain = {}
    chains = []
    for bit in sorted(in_bits, key=lambda b: int(b.split("[")[1][:-1])):
        index = int(bit.split("[")[1][:-1])
        chain = {"chain": index, "length": 0, "invert": 0, "flops": 0,
                 "through": [], "fault": None, "stages": []}
        net = netlist.net(bit)
        while True:
            sinks = reach(netlist, net, partitions, out_bits)
            if not sinks:
                chain["fault"] = f"broken after {chain['length']} stages (net {net} reaches no scan input)"
                break
            if len(sinks) > 1:
                names = ", ".join(f"{s[1]}/{s[2]}" if s[2] else s[1] for s in sinks[:4])
                chain["fault"] = f"forks after {chain['length']} stages into {names}"
                break
            kind, target, pin, inversion = sinks[0]
            chain["invert"] ^= inversion
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain["fault"] = f"ends at {target}"
                break
            if kind == "flop":
                if target in on_chain:
                    chain["fault"] = f"{target} is reached twice (also by chain {on_chain[target]})"
                    break
                on_chain[target] = index
                chain["stages"].append(target)
                chain["length"] += 1
                chain["flops"] += 1
                chain["invert"] ^= 1
                net = netlist.pins[target]["QN"]
                continue
            master = netlist.masters[target]
            inner = partitions[master]["chains"].get(pin[len("scan_in["):-1])
            if inner is None or inner["fault"]:
                chain["fault"] = f"passes {target} ({master}) on {pin}, whose own chain fails"
                break
            chain["length"] += inner["length"]
            chain["invert"] ^= inner["invert"]
            chain["through"].append(f"{target}.{pin}")
            out_pin = "scan_out" + pin[len("scan_in"):]
            net = netlist.pins[target].get(out_pin)
            if net is None:
                chain["fault"] = f"{target}.{out_pin} is open"
                break
        if chain["fault"] is None and chain["length"] == 0:
            chain["fault"] = "holds no flop"
        if chain["fault"] is None and partitions and chain["through"] != top_chain_route(index):
            chain["fault"] = f"passes {chain['through'] or 'no partition'}, not {top_chain_route(index) or 'the top alone'}"
        chains.append(chain)

    off_chain = [flop for flop in flops if flop not in on_chain]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")
    return {"level": name, "flops": len(flops), "faults": faults,
            "chains": {str(chain["chain"]): chain for chain in chains}}


# ===========================================================================
# Testbench inputs
# ===========================================================================

def write_wrapper(path, module, chain_count):
    """Shift-mode wrapper: scan ports out, every other input held."""
    lines = [
        "// Written by scripts/scan_chains.py from the level's netlist",
        "module scan_dut (",
        "  input  logic clk,",
        f"  input  logic [{chain_count - 1}:0] scan_in,",
        f"  output logic [{chain_count - 1}:0] scan_out",
        ");",
        "",
    ]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1"}
    connections = []
    for port, direction in module.ports.items():
        if port in ("clk", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ({held.get(port, chr(39) + '0')})")
        else:
            connections.append(f"    .{port} ()")
    lines.append(f"  {module.name} u_level (")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_stubs(path, library, netlist_names):
    """Empty modules for physical-only cells (taps, fill), which have no pins."""
    stubs = set()
    for name in netlist_names:
        for master, instance, pins in library[name].instances:
            if master in library:
                continue
            if pins:
                raise ValueError(f"{name}: {instance} is a {master}, which has no model")
            stubs.add(master)
    text = "// Written by scripts/scan_chains.py: cells without pins\n"
    text += "".join(f"module {master} ();\nendmodule\n" for master in sorted(stubs))
    path.write_text(text)


def write_table(path, trace):
    chains = [trace["chains"][key] for key in sorted(trace["chains"], key=int)]
    lengths = ", ".join(str(chain["length"] if not chain["fault"] else 0) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    path.write_text(
        "// Written by scripts/scan_chains.py from the level's netlist\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")


# ===========================================================================
# Commands
# ===========================================================================

def trace_command(arguments):
    library = {}
    netlist_names = []
    for path in arguments.models + arguments.netlist:
        text = Path(path).read_text()
        modules = parse_modules(text)
        for module in modules.values():
            declare_wires(module, text)
        library.update(modules)
        if path in arguments.netlist:
            netlist_names += list(modules)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Partitions first, so that the level's chains can pass through them
    partitions = {}
    for name in netlist_names:
        if name != arguments.level:
            partitions[name] = trace_level(name, library, {})
    trace = trace_level(arguments.level, library, partitions)
    trace["partitions"] = {name: {"faults": p["faults"], "flops": p["flops"]}
                           for name, p in partitions.items()}
    (out / "chains.json").write_text(json.dumps(trace, indent=1))
    write_stubs(out / "cell_stubs.v", library, netlist_names)
    write_wrapper(out / "scan_dut.sv", library[arguments.level], len(trace["chains"]))
    write_table(out / "scan_chains.svh", trace)

    for chain in trace["chains"].values():
        note = chain["fault"] or ("through " + ", ".join(chain["through"]) if chain["through"] else "")
        print(f"trace {arguments.level:12s} chain {chain['chain']:2d} length {chain['length']:5d} "
              f"invert {chain['invert']}  {note}")
    for fault in trace["faults"]:
        print(f"trace {arguments.level:12s} fault: {fault}")
    return 0


def stubs_command(arguments):
    library = {}
    names = []
    for path in arguments.models + arguments.netlist:
        modules = parse_modules(Path(path).read_text())
        library.update(modules)
        if path in arguments.netlist:
            names += list(modules)
    write_stubs(Path(arguments.out), library, names)
    return 0


def report_command(arguments):
    failed = 0
    print(f"{'Level':12s}  {'Chain':>5s}  {'Length':>6s}  Result")
    for out in arguments.out:
        out = Path(out)
        trace_path = out / "chains.json"
        log_path = out / "sim.log"
        if not trace_path.exists():
            print(f"{out.name:12s}  {'-':>5s}  {'-':>6s}  FAIL (no trace)")
            failed = 1
            continue
        trace = json.loads(trace_path.read_text())
        level = trace["level"]
        results = {}
        finished = False
        if log_path.exists():
            for line in log_path.read_text().splitlines():
                match = re.match(r"SCAN chain (\d+) length (\d+) mismatches (\d+) compared (\d+)", line)
                if match:
                    results[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
                if line.startswith("SCAN DONE"):
                    finished = True
        for key in sorted(trace["chains"], key=int):
            chain = trace["chains"][key]
            result = "PASS"
            if chain["fault"]:
                result = f"FAIL (trace: {chain['fault']})"
            elif not finished or key not in results:
                result = "FAIL (no simulation result)"
            else:
                length, mismatches, compared = results[key]
                if length != chain["length"] or compared == 0:
                    result = "FAIL (simulation did not compare)"
                elif mismatches:
                    result = f"FAIL ({mismatches} of {compared} bits differ)"
            if result != "PASS":
                failed = 1
            print(f"{level:12s}  {chain['chain']:5d}  {chain['length']:6d}  {result}")
        faults = list(trace["faults"])
        for name, partition in trace.get("partitions", {}).items():
            faults += [f"{name}: {fault}" for fault in partition["faults"]]
        for fault in faults:
            print(f"{level:12s}  {'-':>5s}  {'-':>6s}  FAIL ({fault})")
            failed = 1
    print("SCAN-SIM " + ("FAIL" if failed else "PASS"))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--level", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--models", action="append", default=[])
    trace.add_argument("--out", required=True)
    stubs = commands.add_parser("stubs")
    stubs.add_argument("--netlist", action="append", required=True)
    stubs.add_argument("--models", action="append", default=[])
    stubs.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--out", action="append", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace_command(arguments)
    if arguments.command == "stubs":
        return stubs_command(arguments)
    return report_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
