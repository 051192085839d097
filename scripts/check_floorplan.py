#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Floorplan, scan and cell targets of the databases
# ---------------------------------------------------------------------------

import argparse
import re
import sys

try:
    import odb
except ImportError:
    print("FAIL  tool: the odb module is missing, run this under 'openroad -python'")
    sys.exit(2)

# ===========================================================================
# Targets
# ===========================================================================

UTILIZATION_PCT = {"cxp_slice": 54.0, "cxp_tracker": 52.0}
UTILIZATION_TOLERANCE_PCT = 2.0

# The target is for the routed partition. The clock tree, hold buffers and
# routed repair added 1.7 points to the slice and 4.1 to the tracker between
# placement and routing, so a placed database may lie up to 5 points lower.
PLACED_GROWTH_PCT = 5.0
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 40.0
CLOCK_TO_KEEPOUT_UM = 20.0
CHAIN_MAX_FLOPS = 1050
EDGE_TOLERANCE_UM = 1.0
TOP_LAYER = {"cxp_top": "M7", "cxp_slice": "M6", "cxp_tracker": "M6"}

PORT_EDGES = [
    (re.compile(r"^fab_"), "west"),
    (re.compile(r"^lnk_"), "east"),
    (re.compile(r"^ahb_"), "south"),
    (re.compile(r"^(scan_|test_mode$|rst_n$)"), "south"),
    (re.compile(r"^clk$"), "north"),
]

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|DLL|DHL)")
PARTITIONS = ("cxp_slice", "cxp_tracker")

# Cell targets, checked with --targets. The instance count is the corrected
# plan of the specification (plan section 1): the requirements' 126,000 was
# an estimate, and the routed levels with the back-invalidate queue measured
# 4 x 20,960 slice + 9,364 tracker + about 10,000 top instances. The count
# may move with repair from one rebuild to the next, so a count within 5%
# of the plan meets the target. Taps, fill and decap are left out, since
# their number follows the row area and not the logic.
SLVT_MAX_PCT = 35.0
VT_CLASS = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
INSTANCES_PLANNED = 103000
INSTANCES_TOLERANCE_PCT = 5.0
SLICE_COPIES = 4
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
TARGET_ITEMS = ("slvt", "instances", "holdcells")

# Hold and delay cells of the top. A cell of the top counts when the flow's
# hold repair (hold<N>), its flat hold pass at FF (hold_flat_<N>), its hold
# pads (cxp_hold_pad*) or a hold pass of the closing stage or an ECO round
# (eco_hold_*) placed it, or when its master is
# a delay cell of the kit (HB*, DLY*) on a data net. Buffers on clock nets
# are clock cells, reported apart and not counted.
HOLD_CELLS_MAX = 300
HOLD_RULE = "hold<N>, hold_flat_<N>, cxp_hold_pad*, eco_hold_* and HB*/DLY* cells off the clock nets"
HOLD_PLACERS = (
    ("flow repair hold<N>", re.compile(r"^hold\d+$")),
    ("flow flat pass hold_flat_<N>", re.compile(r"^hold_flat_\d+$")),
    ("flow pads cxp_hold_pad*", re.compile(r"^cxp_hold_pad")),
    ("closing and ECO eco_hold_*", re.compile(r"^eco_hold_")),
)
KIT_DELAY_PLACER = "kit delay cells HB*/DLY*"
DELAY_MASTER = re.compile(r"^(HB|DLY)")
CLOCK_PASSING = re.compile(r"^(BUF|INV|CKINV|HB|DLY|ICG)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB|DLY)")
# The scan ports of the top's own chains have port_buffer_N in place of inputN.
INPUT_BUFFER = re.compile(r"^(input\d+|port_buffer_\d+)$")
INPUT_PORT_KINDS = (("fab_", "fabric inputs"), ("lnk_", "link inputs"), ("ahb_", "AHB inputs"))
ENDPOINT_KINDS = ("fabric inputs", "link inputs", "AHB inputs", "scan SI pins",
                  "partition outputs", "partition inputs", "other")
CLOCK_KINDS = ("trunk and taps", "balance *_delay_*", "tree", "dummy loads")


# ===========================================================================
# Results
# ===========================================================================

class Results:
    def __init__(self):
        self.items = []
        self.unchecked = []

    def add(self, name, passed, text):
        self.items.append((name, "PASS" if passed else "FAIL", text))

    def cannot(self, name, reason):
        self.items.append((name, "FAIL", "could not check: " + reason))
        self.unchecked.append(name)

    def print(self, pending, never_checked):
        opened = []
        for index, (name, verdict, text) in enumerate(self.items):
            key = pending_key(name)
            if verdict == "FAIL" and key in pending:
                self.items[index] = (name, "OPEN", f"{text}\npending: {pending[key]}")
                opened.append(key)
        for key in pending:
            if key not in opened:
                self.items.append((key, "FAIL", "pending row under which nothing fails: remove it"))
        width = max(len(name) for name, _, _ in self.items)
        for name, verdict, text in self.items:
            lines = text.split("\n")
            print(f"{verdict}  {name:<{width}}  {lines[0]}")
            for line in lines[1:]:
                print(" " * (width + 8) + line)
        failed = [name for name, verdict, _ in self.items if verdict == "FAIL"]
        print()
        print("checked:     " + ", ".join(n for n, _, _ in self.items if n not in self.unchecked))
        print("not checked: " + (", ".join(self.unchecked) if self.unchecked else "none"))
        print("never checked here: " + never_checked)
        print(f"RESULT {'FAIL' if failed else ('OPEN' if opened else 'PASS')}  "
              f"{len(failed)} of {len(self.items)} items failed, {len(opened)} pending")
        return 1 if failed else 0


# Items of this script stand in signoff/pending under keys without a colon,
# for example floorplan.utilization.cxp_tracker for utilization:cxp_tracker
# and targets.instances.all for instances:all.
def pending_key(name):
    family = "targets." if name.split(":")[0] in TARGET_ITEMS else "floorplan."
    return family + name.replace(":", ".")


def read_pending(path, targets):
    prefixes = ("floorplan.", "targets.") if targets else ("floorplan.",)
    rows = {}
    if not path:
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith(prefixes):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# ===========================================================================
# Database helpers
# ===========================================================================

def load_block(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and outer[2] >= inner[2] and outer[3] >= inner[3])


def edge_of(box, outline):
    distances = {
        "west": box[0] - outline[0],
        "east": outline[2] - box[2],
        "south": box[1] - outline[1],
        "north": outline[3] - box[3],
    }
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM else "inside"


def is_signal(term):
    return term.getSigType() not in ("POWER", "GROUND")


def layer_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def partitions_of(block):
    found = {name: [] for name in PARTITIONS}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name in found:
            found[name].append(inst)
    return found


def y_centre(block, inst):
    box = box_um(block, inst.getBBox())
    return (box[1] + box[3]) / 2.0


# ===========================================================================
# Utilization
# ===========================================================================

def check_utilization(results, level, block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    if core_area <= 0:
        results.cannot(f"utilization:{level}", "the database has no core area")
        return
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() == "CORE_SPACER":
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    percent = 100.0 * (cells + macros) / core_area
    target = UTILIZATION_PCT[level]
    if is_routed(block):
        passed = abs(percent - target) <= UTILIZATION_TOLERANCE_PCT
        stage = "routed, tree and hold buffers included"
    else:
        low = target - UTILIZATION_TOLERANCE_PCT - PLACED_GROWTH_PCT
        passed = low <= percent <= target + UTILIZATION_TOLERANCE_PCT
        stage = f"not routed, so from {low:.0f}% up, before the tree and hold buffers"
    results.add(f"utilization:{level}", passed,
                f"{percent:.1f}% = ({cells:.0f} cells + {macros:.0f} macros) / {core_area:.0f} um2 "
                f"(target {target:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f} points, taps included, {stage})")


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


# ===========================================================================
# Keep-out
# ===========================================================================

def check_keepout(results, block, tech):
    die = box_um(block, block.getDieArea())
    keepout = (die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3])
    faults = []

    for inst in block.getInsts():
        if inst.isPlaced() and overlap(box_um(block, inst.getBBox()), keepout):
            faults.append(f"instance {inst.getName()}")
    for row in block.getRows():
        if overlap(box_um(block, row.getBBox()), keepout):
            faults.append(f"row {row.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if overlap(box_um(block, shape), keepout):
                    faults.append(f"pin {bterm.getName()}")

    hard = [box_um(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    if not any(covers(b, keepout) for b in hard):
        faults.append("no hard placement blockage covers it")

    top_level = layer_level(tech, TOP_LAYER["cxp_top"])
    obstructed = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if covers(box_um(block, shape), keepout):
            obstructed.add(shape.getTechLayer().getName())
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= top_level:
            if layer.getName() not in obstructed:
                faults.append(f"no routing obstruction on {layer.getName()}")

    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if overlap(box_um(block, sbox), keepout):
                    faults.append(f"supply wire of {net.getName()}")
                    break
        for guide in net.getGuides():
            if overlap(box_um(block, guide.getBox()), keepout):
                faults.append(f"route guide of {net.getName()}")
                break

    # The Python API gives no bounding box of a routed wire. The obstructions
    # checked above keep wires out, and a wire that crosses one is a short in
    # the router's and sign-off's reports, so routed wires are not read here.
    where = f"({keepout[0]:.1f} {keepout[1]:.1f}) to ({keepout[2]:.1f} {keepout[3]:.1f})"
    if is_routed(block):
        where += ", routed wires not read"
    if faults:
        shown = ", ".join(sorted(set(faults))[:8])
        results.add("keepout:cxp_top", False, f"{where} has {len(faults)} faults: {shown}")
    else:
        results.add("keepout:cxp_top", True,
                    f"{where} empty, hard blockage and obstructions up to {TOP_LAYER['cxp_top']}")


# ===========================================================================
# Channels and orientation
# ===========================================================================

def check_channels(results, block, found):
    boxes = [(inst.getName(), box_um(block, inst.getBBox()))
             for level in PARTITIONS for inst in found[level]]
    if len(boxes) < 2:
        results.cannot("channels:cxp_top", "fewer than two partitions in the database")
        return
    channels = []
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            if a[1] < b[3] and b[1] < a[3]:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                gap = (high[0] - low[2], low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                axis = "x"
            elif a[0] < b[2] and b[0] < a[2]:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = (high[1] - low[3], max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                axis = "y"
            else:
                continue
            width, x1, y1, x2, y2 = gap
            if width <= 0:
                channels.append((name_a, name_b, width, axis))
                continue
            between = [n for n, c in boxes if n not in (name_a, name_b)
                       and overlap(c, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))]
            if not between:
                channels.append((name_a, name_b, width, axis))
    lines = [f"{a} to {b}: {w:.2f} um ({'east-west' if axis == 'x' else 'north-south'})"
             for a, b, w, axis in channels]
    passed = all(0 < w <= CHANNEL_MAX_UM for _, _, w, _ in channels) and channels
    results.add("channels:cxp_top", bool(passed),
                f"{len(channels)} channels, limit {CHANNEL_MAX_UM:.0f} um\n" + "\n".join(lines))


def check_orientation(results, block, found):
    slices = found["cxp_slice"]
    if len(slices) != 4:
        results.cannot("orientation:cxp_top", f"{len(slices)} cxp_slice instances, expected 4")
        return
    masters = {inst.getMaster().getName() for inst in slices}
    centre = sum(y_centre(block, inst) for inst in slices) / len(slices)
    faults = []
    lines = []
    for inst in sorted(slices, key=lambda i: i.getName()):
        north = y_centre(block, inst) > centre
        wanted = "R0" if north else "MX"
        lines.append(f"{inst.getName()} {'north' if north else 'south'} {inst.getOrient()}")
        if inst.getOrient() != wanted:
            faults.append(f"{inst.getName()} is {inst.getOrient()}, wanted {wanted}")
        if not inst.isFixed():
            faults.append(f"{inst.getName()} is not fixed")
    for inst in found["cxp_tracker"]:
        lines.append(f"{inst.getName()} {inst.getOrient()}")
    passed = not faults and len(masters) == 1
    text = "one master for the four slices" if len(masters) == 1 else f"masters {sorted(masters)}"
    results.add("orientation:cxp_top", passed,
                text + ("; " + "; ".join(faults) if faults else "") + "\n" + ", ".join(lines))


# ===========================================================================
# Pins
# ===========================================================================

def check_top_pins(results, block):
    die = box_um(block, block.getDieArea())
    keepout_west = die[2] - KEEPOUT_UM
    faults = []
    unplaced = []
    counts = {}
    for bterm in block.getBTerms():
        if not is_signal(bterm):
            continue
        name = bterm.getName()
        wanted = next((edge for pattern, edge in PORT_EDGES if pattern.match(name)), None)
        boxes = [box_um(block, shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        edge = edge_of(boxes[0], die)
        counts[edge] = counts.get(edge, 0) + 1
        if wanted is None:
            faults.append(f"{name} has no edge in the plan")
        elif edge != wanted:
            faults.append(f"{name} on {edge}, wanted {wanted}")
        elif name == "clk" and abs(boxes[0][2] - keepout_west) > CLOCK_TO_KEEPOUT_UM:
            faults.append(f"clk is {keepout_west - boxes[0][2]:.1f} um from the keep-out")
    if unplaced:
        results.add("pins:cxp_top", False,
                    f"{len(unplaced)} ports not placed yet (first: {unplaced[0]})")
        return
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    results.add("pins:cxp_top", not faults,
                summary + ("\n" + "\n".join(faults[:10]) if faults else ""))


def pin_edges_of_master(block, master):
    outline = (0.0, 0.0, microns(block, master.getWidth()), microns(block, master.getHeight()))
    edges = {}
    for mterm in master.getMTerms():
        if not is_signal(mterm):
            continue
        shapes = [box_um(block, geometry) for mpin in mterm.getMPins() for geometry in mpin.getGeometry()]
        edges[mterm.getName()] = edge_of(shapes[0], outline) if shapes else "none"
    return edges


def expected_partition_edge(level, pin):
    if level == "cxp_tracker":
        return "east" if pin.startswith("lnk_") else "west"
    return "south"


def check_partition_pins(results, level, top_block, found, own_block):
    if own_block is not None:
        die = box_um(own_block, own_block.getDieArea())
        edges = {}
        for bterm in own_block.getBTerms():
            if not is_signal(bterm):
                continue
            boxes = [box_um(own_block, s) for bpin in bterm.getBPins() for s in bpin.getBoxes()]
            edges[bterm.getName()] = edge_of(boxes[0], die) if boxes else "none"
        source = "own database"
    elif top_block is not None and found[level]:
        edges = pin_edges_of_master(top_block, found[level][0].getMaster())
        source = "abstract in the top"
    else:
        results.cannot(f"pins:{level}", "neither its database nor its abstract was given")
        return
    faults = [f"{pin} on {edge}" for pin, edge in sorted(edges.items())
              if edge != expected_partition_edge(level, pin)]
    wanted = "east (lnk_*) and west (the rest)" if level == "cxp_tracker" else "south"
    results.add(f"pins:{level}", not faults and bool(edges),
                f"{len(edges)} signal pins from the {source}, wanted on the {wanted} edge"
                + ("\n" + ", ".join(faults[:12]) if faults else ""))


def check_spine_facing(results, block, found):
    slices = found["cxp_slice"]
    if len(slices) != 4:
        results.cannot("spine:cxp_top", "the four slices are not in the database")
        return
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in slices}
    north = [b for b in boxes.values() if b[1] > min(c[1] for c in boxes.values())]
    south = [b for b in boxes.values() if b not in north]
    if len(north) != 2 or len(south) != 2:
        results.cannot("spine:cxp_top", "the slices do not form a north and a south row")
        return
    spine_low = max(b[3] for b in south)
    spine_high = min(b[1] for b in north)
    faults = []
    for inst in slices:
        box = boxes[inst.getName()]
        facing = "south" if box in north else "north"
        for iterm in inst.getITerms():
            if not is_signal(iterm) or iterm.getNet() is None:
                continue
            pin = box_um(block, iterm.getBBox())
            if edge_of(pin, box) != facing:
                faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    results.add("spine:cxp_top", not faults and spine_high > spine_low,
                f"spine {spine_low:.2f} to {spine_high:.2f} um ({spine_high - spine_low:.2f} wide), "
                f"slice pins facing it" + (f"; {len(faults)} pins do not face it: {', '.join(faults[:6])}"
                                             if faults else ""))


# ===========================================================================
# Routing layers
# ===========================================================================

def check_layers(results, level, block, tech, flow_layer):
    limit_name = TOP_LAYER[level]
    limit = layer_level(tech, limit_name)
    faults = []
    if flow_layer is None:
        faults.append("the flow settings give no MAX_ROUTING_LAYER")
    elif flow_layer != limit_name:
        faults.append(f"MAX_ROUTING_LAYER is {flow_layer}")
    highest = {}

    def note(what, layer):
        if layer is None or layer.getType() != "ROUTING":
            return
        if layer.getRoutingLevel() > highest.get(what, (0, ""))[0]:
            highest[what] = (layer.getRoutingLevel(), layer.getName())

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                note("pins", shape.getTechLayer())
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    note("supply wires", sbox.getTechLayer())
        for guide in net.getGuides():
            note("route guides", guide.getLayer())
    if level == "cxp_top":
        masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
        for master in (masters[name] for name in PARTITIONS if name in masters):
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for geometry in mpin.getGeometry():
                        note("partition abstracts", geometry.getTechLayer())
            for obstruction in master.getObstructions():
                note("partition abstracts", obstruction.getTechLayer())
    for what, (number, name) in highest.items():
        bound = layer_level(tech, TOP_LAYER["cxp_slice"]) if what == "partition abstracts" else limit
        if number > bound:
            faults.append(f"{what} reach {name}")
    seen = ", ".join(f"{what} up to {name}" for what, (_, name) in sorted(highest.items()))
    results.add(f"layers:{level}", not faults,
                f"limit {limit_name}, flow setting {flow_layer}; {seen or 'no shapes yet'}"
                + ("; " + "; ".join(faults) if faults else ""))


# ===========================================================================
# Scan chains
# ===========================================================================

def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def next_in_chain(net, depth=0):
    """Follow one net to the next scan input, a scan output port or a partition."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return ("end", bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        pin = iterm.getMTerm().getName()
        if SCAN_FLOP.match(master.getName()) and pin == "SI":
            return ("flop", iterm.getInst())
        if master.isBlock() and pin.startswith("scan_in"):
            return ("partition", iterm)
    # Hold repair can string dozens of buffers ahead of the first scan input
    if depth < 64:
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()):
                for out in output_nets(inst):
                    found = next_in_chain(out, depth + 1)
                    if found[0] != "open":
                        return found
    return ("open", None)


def trace_chain(block, bterm):
    net = bterm.getNet()
    flops = 0
    through = []
    visited = set()
    while net is not None:
        kind, what = next_in_chain(net)
        if kind == "end":
            return "end", flops, through, visited, what
        if kind == "open":
            return "open", flops, through, visited, net.getName()
        if kind == "flop":
            if what.getName() in visited:
                return "loop", flops, through, visited, what.getName()
            visited.add(what.getName())
            flops += 1
            nets = output_nets(what)
            net = nets[0] if nets else None
        else:
            inst = what.getInst()
            through.append(inst.getName())
            out = inst.findITerm(what.getMTerm().getName().replace("scan_in", "scan_out"))
            net = out.getNet() if out is not None else None
    return "open", flops, through, visited, "an unconnected output"


def check_scan(results, level, block):
    chain_inputs = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in")),
                          key=lambda b: [int(n) for n in re.findall(r"\d+", b.getName())])
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    if not chain_inputs:
        results.cannot(f"scan:{level}", "the block has no scan_in ports")
        return
    lines = []
    on_chain = set()
    lengths = []
    ended = 0
    for bterm in chain_inputs:
        kind, count, through, visited, where = trace_chain(block, bterm)
        on_chain |= visited
        if kind == "end":
            ended += 1
            lengths.append(count)
            via = f" through {', '.join(through)}" if through else ""
            if count or not through:
                lines.append(f"{bterm.getName()} to {where}: {count} flops{via}")
            else:
                lines.append(f"{bterm.getName()} to {where}{via}")
        else:
            lines.insert(0, f"{bterm.getName()}: {kind} after {count} flops at {where}")
    scan_flops = sum(1 for inst in flops if SCAN_FLOP.match(inst.getMaster().getName()))
    off_chain = len(flops) - len(on_chain)
    stitched = bool(on_chain) if flops else ended > 0
    too_long = [n for n in lengths if n > CHAIN_MAX_FLOPS]
    passed = (stitched and ended == len(chain_inputs) and not too_long and off_chain == 0)
    head = (f"{ended} of {len(chain_inputs)} chains reach a scan output, longest "
            f"{max(lengths) if lengths else 0} flops (limit {CHAIN_MAX_FLOPS}); "
            f"{len(flops)} flops, {scan_flops} scan flops, {off_chain} on no chain")
    if not stitched:
        head = "not stitched yet: " + head
    results.add(f"scan:{level}", passed, head + "\n" + "\n".join(lines[:12])
                + (f"\n... {len(lines) - 12} more" if len(lines) > 12 else ""))


# ===========================================================================
# Cell targets
# ===========================================================================

def is_physical_only(master):
    kind = master.getType()
    return master.isFiller() or any(kind.startswith(name) for name in PHYSICAL_ONLY)


def cell_classes(block):
    """Standard cells by threshold class, taps, fill and macros left out."""
    classes = {}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical_only(master):
            continue
        match = VT_CLASS.search(master.getName())
        if match is None:
            unknown.append(master.getName())
            continue
        classes[match.group(1)] = classes.get(match.group(1), 0) + 1
    return classes, sorted(set(unknown))


def slvt_text(classes):
    total = sum(classes.values())
    percent = 100.0 * classes.get("SL", 0) / total if total else 0.0
    mix = ", ".join(f"{name} {count}" for name, count in sorted(classes.items()))
    return total, percent, f"{percent:.1f}% SLVT of {total} cells ({mix}), limit {SLVT_MAX_PCT:.0f}%"


def check_slvt(results, level, block, tallies):
    classes, unknown = cell_classes(block)
    if unknown:
        results.cannot(f"slvt:{level}", f"no threshold class for {', '.join(unknown[:5])}")
        return
    total, percent, text = slvt_text(classes)
    tallies[level] = classes
    results.add(f"slvt:{level}", total > 0 and percent <= SLVT_MAX_PCT, text)


def check_slvt_all(results, tallies, found):
    missing = [level for level in ("cxp_top",) + PARTITIONS if level not in tallies]
    if missing:
        results.cannot("slvt:all", f"no cell classes of {', '.join(missing)}")
        return
    copies = {"cxp_top": 1, "cxp_slice": len(found["cxp_slice"]), "cxp_tracker": len(found["cxp_tracker"])}
    classes = {}
    for level, count in copies.items():
        for name, cells in tallies[level].items():
            classes[name] = classes.get(name, 0) + count * cells
    total, percent, text = slvt_text(classes)
    results.add("slvt:all", total > 0 and percent <= SLVT_MAX_PCT,
                text + f"; the top with {copies['cxp_slice']} slices and {copies['cxp_tracker']} tracker")


def placed_instances(block):
    """Placed cells and macros; a partition counts by its own database."""
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in PARTITIONS or is_physical_only(master):
            continue
        if inst.isPlaced():
            count += 1
    return count


def check_instances(results, blocks, found):
    missing = [level for level in ("cxp_top",) + PARTITIONS if level not in blocks]
    if missing:
        results.cannot("instances:all", f"no database of {', '.join(missing)}")
        return
    if len(found["cxp_slice"]) != SLICE_COPIES or len(found["cxp_tracker"]) != 1:
        results.cannot("instances:all", f"{len(found['cxp_slice'])} slices and "
                       f"{len(found['cxp_tracker'])} trackers in the top, expected {SLICE_COPIES} and 1")
        return
    counts = {level: placed_instances(blocks[level][1]) for level in blocks}
    total = counts["cxp_top"] + SLICE_COPIES * counts["cxp_slice"] + counts["cxp_tracker"]
    off = 100.0 * (total - INSTANCES_PLANNED) / INSTANCES_PLANNED
    results.add("instances:all", abs(off) <= INSTANCES_TOLERANCE_PCT,
                f"{total} = {counts['cxp_top']} top + {SLICE_COPIES} x {counts['cxp_slice']} slice + "
                f"{counts['cxp_tracker']} tracker, {off:+.1f}% from the planned {INSTANCES_PLANNED} "
                f"(tolerance {INSTANCES_TOLERANCE_PCT:.0f}%, cells and macros, no taps, fill or decap)")


# ===========================================================================
# Hold and delay cells
# ===========================================================================

def clock_nets(block):
    """Ids of the nets that carry a clock: typed CLOCK, or behind such a net through buffers and gates."""
    queue = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    queue += [bterm.getNet() for bterm in block.getBTerms()
              if bterm.getSigType() == "CLOCK" and bterm.getNet() is not None]
    found = set()
    while queue:
        net = queue.pop()
        if net.getId() in found:
            continue
        found.add(net.getId())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if iterm.isInputSignal() and not master.isBlock() and CLOCK_PASSING.match(master.getName()):
                queue.extend(output_nets(iterm.getInst()))
    return found


def clock_kind(inst, clocked):
    """The kind of clock cell, or None for a cell off the clock nets."""
    if not CLOCK_BUFFER.match(inst.getMaster().getName()):
        return None
    outputs = output_nets(inst)
    # A dummy load of the tree has no output, so its input decides.
    nets = outputs or [iterm.getNet() for iterm in inst.getITerms()
                       if iterm.isInputSignal() and iterm.getNet() is not None]
    if not any(net.getId() in clocked for net in nets):
        return None
    name = inst.getName()
    if not outputs:
        return "dummy loads"
    if "_delay_" in name:
        return "balance *_delay_*"
    if name.startswith(("clk_trunk", "clk_tap")):
        return "trunk and taps"
    return "tree"


def hold_placer(inst):
    for placer, pattern in HOLD_PLACERS:
        if pattern.match(inst.getName()):
            return placer
    if DELAY_MASTER.match(inst.getMaster().getName()):
        return KIT_DELAY_PLACER
    return None


def input_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]
    return nets[0] if len(nets) == 1 else None


def in_chain(inst, hold):
    """Hold cells, and the buffer that stands between an input port and its register."""
    return inst.getName() in hold or (INPUT_BUFFER.match(inst.getName()) is not None
                                      and inst.getMaster().getName().startswith("BUF"))


def chain_start(inst, hold):
    """What drives the chain of the cell: (port, partition, register, logic or open, name)."""
    seen = {inst.getName()}
    while True:
        net = input_net(inst)
        if net is None:
            return ("open", inst.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ("open", net.getName())
        driver = drivers[0].getInst()
        if in_chain(driver, hold) and driver.getName() not in seen:
            seen.add(driver.getName())
            inst = driver
            continue
        master = driver.getMaster().getName()
        if master in PARTITIONS:
            return ("partition", f"{driver.getName()}/{drivers[0].getMTerm().getName()}")
        return ("register" if FLOP.match(master) else "logic", driver.getName())


def chain_ends(inst, hold):
    """The pins that the chain of the cell reaches: (port, partition, scan or pin, name)."""
    ends = []
    stack = [inst]
    seen = {inst.getName()}
    while stack:
        current = stack.pop()
        for net in output_nets(current):
            ends += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in net.getITerms():
                load = iterm.getInst()
                if not iterm.isInputSignal() or load.getName() == current.getName():
                    continue
                if in_chain(load, hold):
                    if load.getName() not in seen:
                        seen.add(load.getName())
                        stack.append(load)
                    continue
                master = load.getMaster().getName()
                pin = f"{load.getName()}/{iterm.getMTerm().getName()}"
                if master in PARTITIONS:
                    ends.append(("partition", pin))
                elif FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                    ends.append(("scan", pin))
                else:
                    ends.append(("pin", pin))
    return ends


def endpoint_kind(start, ends):
    kind, name = start
    if kind == "port":
        for prefix, label in INPUT_PORT_KINDS:
            if name.startswith(prefix):
                return label
    kinds = {end[0] for end in ends}
    if "scan" in kinds:
        return "scan SI pins"
    if kind == "partition":
        return "partition outputs"
    if "partition" in kinds:
        return "partition inputs"
    return "other"


def tally_text(counts, labels):
    return ", ".join(f"{label} {counts.get(label, 0)}" for label in labels)


def check_hold_cells(results, block):
    clocked = clock_nets(block)
    if not clocked:
        results.cannot("holdcells:cxp_top", "no clock net found, so clock cells can not be told apart")
        return
    hold = {}
    clock_cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical_only(master):
            continue
        kind = clock_kind(inst, clocked)
        if kind is not None:
            clock_cells[kind] = clock_cells.get(kind, 0) + 1
            continue
        placer = hold_placer(inst)
        if placer is not None:
            hold[inst.getName()] = placer

    by_placer = {}
    by_endpoint = {}
    crossed = {}
    others = {}
    for name, placer in hold.items():
        inst = block.findInst(name)
        start = chain_start(inst, hold)
        kind = endpoint_kind(start, chain_ends(inst, hold))
        by_placer[placer] = by_placer.get(placer, 0) + 1
        by_endpoint[kind] = by_endpoint.get(kind, 0) + 1
        row = crossed.setdefault(placer, {})
        row[kind] = row.get(kind, 0) + 1
        if kind == "other":
            origin = f"port {start[1]}" if start[0] == "port" else f"{start[0]} output"
            others[origin] = others.get(origin, 0) + 1

    placers = [placer for placer, _ in HOLD_PLACERS] + [KIT_DELAY_PLACER]
    lines = [f"by placer: {tally_text(by_placer, placers)}",
             f"by endpoint: {tally_text(by_endpoint, ENDPOINT_KINDS)}"]
    for placer in placers:
        if crossed.get(placer):
            kinds = [kind for kind in ENDPOINT_KINDS if kind in crossed[placer]]
            lines.append(f"  {placer}: {tally_text(crossed[placer], kinds)}")
    if others:
        lines.append("other, by what drives the chain: "
                     + ", ".join(f"{origin} {count}" for origin, count in sorted(others.items(), key=lambda o: -o[1])))
    lines.append(f"clock cells, not counted: {sum(clock_cells.values())} "
                 f"({tally_text(clock_cells, CLOCK_KINDS)}) on {len(clocked)} clock nets")
    total = len(hold)
    results.add("holdcells:cxp_top", total <= HOLD_CELLS_MAX,
                f"{total} hold and delay cells, limit {HOLD_CELLS_MAX}, counting {HOLD_RULE}\n"
                + "\n".join(lines))


# ===========================================================================
# Main
# ===========================================================================

def guarded(results, item, check, *args):
    try:
        check(results, *args)
    except Exception as error:  # a crash of one check is a failed item
        results.cannot(item, f"the check crashed ({type(error).__name__}: {error})")


def parse_pairs(values, what):
    pairs = {}
    for value in values or []:
        if "=" not in value:
            raise SystemExit(f"check_floorplan: {what} needs LEVEL=VALUE, got {value}")
        key, _, setting = value.partition("=")
        pairs[key] = setting.strip() or None
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Hold placed databases to the floorplan targets.")
    parser.add_argument("--top", help="placed cxp_top database (.odb, or .def with --lef)")
    parser.add_argument("--slice", help="placed cxp_slice database")
    parser.add_argument("--tracker", help="placed cxp_tracker database")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF input")
    parser.add_argument("--pending", help="pending list whose floorplan.* rows are open items")
    parser.add_argument("--route-layer", action="append",
                        help="LEVEL=LAYER, the flow's MAX_ROUTING_LAYER of a level")
    parser.add_argument("--targets", action="store_true",
                        help="also the SLVT share of every level, the placed instances in all "
                             "and the top's hold cells")
    args = parser.parse_args(sys.argv[1:])
    flow_layers = parse_pairs(args.route_layer, "--route-layer")

    results = Results()
    blocks = {}
    for level, path in (("cxp_top", args.top), ("cxp_slice", args.slice),
                        ("cxp_tracker", args.tracker)):
        if not path:
            results.cannot(f"database:{level}", "no database given")
            continue
        try:
            blocks[level] = load_block(path, args.lef)
        except Exception as error:  # a crash of the reader is a failed item
            results.cannot(f"database:{level}", f"{path} could not be read ({error})")
            continue
        print(f"check_floorplan: {level:<11} {path}")

    for level in PARTITIONS:
        if level in blocks:
            guarded(results, f"utilization:{level}", check_utilization, level, blocks[level][1])
        else:
            results.cannot(f"utilization:{level}", "no database")

    top_block = blocks["cxp_top"][1] if "cxp_top" in blocks else None
    found = partitions_of(top_block) if top_block is not None else {p: [] for p in PARTITIONS}
    if top_block is not None:
        tech = blocks["cxp_top"][0].getTech()
        guarded(results, "keepout:cxp_top", check_keepout, top_block, tech)
        guarded(results, "channels:cxp_top", check_channels, top_block, found)
        guarded(results, "orientation:cxp_top", check_orientation, top_block, found)
        guarded(results, "spine:cxp_top", check_spine_facing, top_block, found)
        guarded(results, "pins:cxp_top", check_top_pins, top_block)
    else:
        for item in ("keepout", "channels", "orientation", "spine", "pins"):
            results.cannot(f"{item}:cxp_top", "no top database")

    for level in PARTITIONS:
        own = blocks[level][1] if level in blocks else None
        guarded(results, f"pins:{level}", check_partition_pins, level, top_block, found, own)

    for level in ("cxp_top",) + PARTITIONS:
        if level in blocks:
            db, block = blocks[level]
            guarded(results, f"layers:{level}", check_layers, level, block, db.getTech(),
                    flow_layers.get(level))
        else:
            results.cannot(f"layers:{level}", "no database")

    for level in ("cxp_top",) + PARTITIONS:
        if level in blocks:
            guarded(results, f"scan:{level}", check_scan, level, blocks[level][1])
        else:
            results.cannot(f"scan:{level}", "no database")

    if args.targets:
        tallies = {}
        for level in ("cxp_top",) + PARTITIONS:
            if level in blocks:
                guarded(results, f"slvt:{level}", check_slvt, level, blocks[level][1], tallies)
            else:
                results.cannot(f"slvt:{level}", "no database")
        guarded(results, "slvt:all", check_slvt_all, tallies, found)
        guarded(results, "instances:all", check_instances, blocks, found)
        if top_block is not None:
            guarded(results, "holdcells:cxp_top", check_hold_cells, top_block)
        else:
            results.cannot("holdcells:cxp_top", "no top database")

    never = "timing, detailed routing, chain order and shift function"
    if not args.targets:
        never += ", SLVT share, instance count and hold cells (--targets)"
    return results.print(read_pending(args.pending, args.targets), never)


if __name__ == "__main__":
    sys.exit(main())
