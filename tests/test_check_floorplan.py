#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_check_floorplan.py  Floorplan check must fail a bad layout
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
CELL_LEFS = [CELL_LEF] + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                          for vt in ("L", "SL")]

# ===========================================================================
# Partition abstracts
# ===========================================================================

def pin(name, direction, layer, box):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n"
            f"    PORT\n      LAYER {layer} ;\n        RECT {box} ;\n    END\n  END {name}\n")


def supply(name, use, box):
    return (f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {use} ;\n"
            f"    PORT\n      LAYER M6 ;\n        RECT {box} ;\n    END\n  END {name}\n")


def obstruction(width, height):
    layers = "".join(f"    LAYER M{n} ;\n      RECT 0 0 {width} {height} ;\n" for n in range(1, 7))
    return f"  OBS\n{layers}  END\n"


PARTITION_LEF = (
    "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n"
    "MACRO cxp_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 99.36 BY 172.8 ;\n"
    + pin("clk", "INPUT", "M5", "50.0 0 50.024 0.5")
    + pin("snp_valid", "INPUT", "M5", "51.0 0 51.024 0.5")
    # Deliberately on the north edge, away from the spine
    + pin("ready", "OUTPUT", "M5", "52.0 172.3 52.024 172.8")
    + supply("VDD", "POWER", "0 10 99.36 10.288")
    + supply("VSS", "GROUND", "0 20 99.36 20.288")
    + obstruction(99.36, 172.8)
    + "END cxp_slice\n"
    "MACRO cxp_tracker\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 40.5 BY 170.1 ;\n"
    + pin("clk", "INPUT", "M4", "0 30.0 0.5 30.024")
    + pin("lnk_tx_valid", "OUTPUT", "M4", "40.0 40.0 40.5 40.024")
    + supply("VDD", "POWER", "0 10 40.5 10.288")
    + supply("VSS", "GROUND", "0 20 40.5 20.288")
    + obstruction(40.5, 170.1)
    + "END cxp_tracker\nEND LIBRARY\n"
)

# ===========================================================================
# Bad top floorplan
# ===========================================================================

# Faults: u_slice2 stands R0 in the south row, the channel between the slice
# columns is 20 um, a flop sits in the PLL keep-out, which has no blockage,
# fab_snp_req_valid is on the east edge, the slice's ready pin faces north,
# the scan chain is not stitched, two of the top's three cells are SLVT and
# the whole die holds a few dozen instances.
TOP_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cxp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 292160 359640 ) ;
COMPONENTS 8 ;
- u_slice0 cxp_slice + FIXED ( 16000 185760 ) N ;
- u_slice1 cxp_slice + FIXED ( 135360 185760 ) N ;
- u_slice2 cxp_slice + FIXED ( 16000 1080 ) N ;
- u_slice3 cxp_slice + FIXED ( 135360 1080 ) FS ;
- u_tracker cxp_tracker + FIXED ( 245000 148460 ) N ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 270000 340000 ) N ;
- u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 5000 180000 ) N ;
- u_inverter INVx1_ASAP7_75t_SL + PLACED ( 6000 180000 ) N ;
END COMPONENTS
PINS 4 ;
- fab_snp_req_valid + NET fab_snp_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 292110 200000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 248000 359590 ) N ;
- scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 5000 50 ) N ;
- scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 6000 50 ) N ;
END PINS
NETS 5 ;
- slice_ready ( u_slice0 ready ) ;
- fab_snp_req_valid ( PIN fab_snp_req_valid ) ( u_slice0 snp_valid ) ;
- clk ( PIN clk ) ( u_slice0 clk ) ( u_flop CLK ) ;
- scan_in[36] ( PIN scan_in[36] ) ;
- scan_out[36] ( PIN scan_out[36] ) ;
END NETS
END DESIGN
"""

EXPECTED_FAILS = [
    "keepout:cxp_top",
    "channels:cxp_top",
    "orientation:cxp_top",
    "pins:cxp_top",
    "pins:cxp_slice",
    "spine:cxp_top",
    "scan:cxp_top",
]
EXPECTED_PASSES = ["pins:cxp_tracker", "layers:cxp_top"]


# Partitions of a few cells each, for the cell targets
def partition_def(level, cells):
    components = "".join(f"- {name} {master} + PLACED ( {1000 + 2000 * index} 1080 ) N ;\n"
                         for index, (name, master) in enumerate(cells))
    return (f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {level} ;\n"
            f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;\n"
            f"COMPONENTS {len(cells)} ;\n{components}END COMPONENTS\nEND DESIGN\n")


SLICE_DEF = partition_def("cxp_slice", [("u_buffer", "BUFx2_ASAP7_75t_L"),
                                        ("u_flop", "DFFHQNx1_ASAP7_75t_L"),
                                        ("u_tap", "TAPCELL_ASAP7_75t_L")])
TRACKER_DEF = partition_def("cxp_tracker", [("u_flop", "DFFHQNx1_ASAP7_75t_L")])

EXPECTED_TARGETS = {
    "slvt:cxp_top": ("FAIL", "66.7% SLVT of 3 cells"),
    "slvt:cxp_slice": ("PASS", "0.0% SLVT of 2 cells"),
    "slvt:all": ("PASS", "16.7% SLVT of 12 cells"),
    "instances:all": ("FAIL", "12 = 3 top + 4 x 2 slice + 1 tracker"),
}


# ===========================================================================
# Top with too many hold cells
# ===========================================================================

# Seven chains, one for each kind of endpoint: fabric (hold cells before and
# after the input buffer), link, AHB, scan SI, partition output, partition
# input, and a kit delay cell between two gates. The clock passes a trunk
# buffer, a balance buffer and an HB cell that must not count, and ends on a
# dummy load. Only the clock port's net is typed CLOCK.
def hold_top_def(fabric_after_buffer):
    cells = []
    nets = {}

    def connect(net, *pins):
        nets.setdefault(net, []).extend(pins)

    def chain(names, source, master="BUFx2_ASAP7_75t_R"):
        for name in names:
            cells.append((name, master))
            connect(source, f"( {name} A )")
            source = f"{name}_out"
            connect(source, f"( {name} Y )")
        return source

    def holds(first, last):
        return [f"hold{index}" for index in range(first, last + 1)]

    for index in range(3):
        cells.append((f"u_flop{index}", "SDFHx1_ASAP7_75t_R"))

    net = chain(holds(1, 150), "fab_snp_req_valid")
    net = chain(["input1"], net)
    connect(chain(holds(151, 150 + fabric_after_buffer), net), "( u_flop0 D )")
    connect(chain(holds(201, 260), chain(["input2"], "lnk_rx_valid")), "( u_slice0 snp_valid )")
    net = chain(["input3"], "ahb_hwrite")
    connect(chain([f"eco_hold_{index}" for index in range(10)], net), "( u_flop1 D )")
    connect("u_flop0_q", "( u_flop0 QN )")
    connect(chain(["cxp_hold_pad0", "cxp_hold_pad1"], "u_flop0_q"), "( u_flop1 SI )")
    connect("slice_ready", "( u_slice0 ready )")
    connect(chain(holds(261, 300), "slice_ready"), "( u_flop2 D )")
    connect("u_flop2_q", "( u_flop2 QN )")
    connect(chain(holds(301, 310), "u_flop2_q"), "( u_slice1 snp_valid )")
    connect("u_flop1_q", "( u_flop1 QN )")
    connect(chain(["u_delay"], "u_flop1_q", "HB1xp67_ASAP7_75t_R"), "( u_inverter A )")
    cells.append(("u_inverter", "INVx1_ASAP7_75t_R"))
    for port in ("fab_snp_req_valid", "lnk_rx_valid", "ahb_hwrite"):
        nets[port].insert(0, f"( PIN {port} )")

    connect("clk", "( PIN clk )")
    trunk = chain(["clk_trunk_root"], "clk", "BUFx12f_ASAP7_75t_R")
    leaf = chain(["clknet_0_clk_delay_0"], trunk, "BUFx4_ASAP7_75t_R")
    connect(leaf, *(f"( u_flop{index} CLK )" for index in range(3)), "( clkload0 A )")
    cells.append(("clkload0", "INVx2_ASAP7_75t_R"))
    connect(chain(["clkbuf_0_clk"], trunk, "HB1xp67_ASAP7_75t_R"),
            "( u_slice0 clk )", "( u_slice1 clk )", "( u_tracker clk )")

    components = ["- u_slice0 cxp_slice + FIXED ( 16000 185760 ) N ;",
                  "- u_slice1 cxp_slice + FIXED ( 135360 185760 ) N ;",
                  "- u_tracker cxp_tracker + FIXED ( 245000 148460 ) N ;"]
    components += [f"- {name} {master} + PLACED ( 5000 {1080 + 270 * (index % 500)} ) N ;"
                   for index, (name, master) in enumerate(cells)]
    pins = [f"- {port} + NET {port} + DIRECTION INPUT + USE {'CLOCK' if port == 'clk' else 'SIGNAL'}\n"
            f"  + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 50 {20000 + 1000 * index} ) N ;"
            for index, port in enumerate(("fab_snp_req_valid", "lnk_rx_valid", "ahb_hwrite", "clk"))]
    lines = [f"- {name} {' '.join(pins_of)}{' + USE CLOCK' if name == 'clk' else ''} ;"
             for name, pins_of in nets.items()]
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN cxp_top ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 292160 359640 ) ;\n"
            f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
            f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n"
            f"NETS {len(lines)} ;\n" + "\n".join(lines) + "\nEND NETS\nEND DESIGN\n")


# 323 cells fail; with 23 fewer fabric cells the count is exactly at the limit
EXPECTED_HOLD_LINES = [
    "323 hold and delay cells, limit 300",
    "by placer: flow repair hold<N> 310, flow flat pass hold_flat_<N> 0, flow pads cxp_hold_pad* 2, "
    "closing and ECO eco_hold_* 10, "
    "kit delay cells HB*/DLY* 1",
    "by endpoint: fabric inputs 200, link inputs 60, AHB inputs 10, scan SI pins 2, "
    "partition outputs 40, partition inputs 10, other 1",
    "other, by what drives the chain: register output 1",
    "clock cells, not counted: 4 (trunk and taps 1, balance *_delay_* 1, tree 1, dummy loads 1)",
]
EXPECTED_HOLD_AT_LIMIT = "300 hold and delay cells, limit 300"


def run_check(arguments):
    command = ["openroad", "-python", "-no_splash", "-exit",
               os.path.join(ROOT, "scripts", "check_floorplan.py")] + arguments
    run = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(run.stdout)
    if run.returncode not in (0, 1):
        print(run.stderr[-3000:])
    verdicts = {}
    for line in run.stdout.splitlines():
        fields = line.split(None, 2)
        if len(fields) >= 2 and fields[0] in ("PASS", "FAIL", "OPEN"):
            verdicts[fields[1]] = (fields[0], fields[2] if len(fields) > 2 else "")
    return run, verdicts


def main():
    with tempfile.TemporaryDirectory(prefix="check_floorplan_") as work:
        lef = os.path.join(work, "partitions.lef")
        files = {"cxp_top": TOP_DEF, "cxp_slice": SLICE_DEF, "cxp_tracker": TRACKER_DEF}
        with open(lef, "w") as handle:
            handle.write(PARTITION_LEF)
        for level, text in files.items():
            with open(os.path.join(work, level + ".def"), "w") as handle:
                handle.write(text)
        lefs = ["--lef", TECH_LEF] + [word for path in CELL_LEFS for word in ("--lef", path)] + ["--lef", lef]
        top = ["--top", os.path.join(work, "cxp_top.def")]
        run, verdicts = run_check(top + lefs + ["--route-layer", "cxp_top=M7"])
        partitions = ["--slice", os.path.join(work, "cxp_slice.def"),
                      "--tracker", os.path.join(work, "cxp_tracker.def")]
        targets_run, targets = run_check(top + partitions + lefs + ["--targets"])
        hold_runs = []
        for after_buffer, name in ((50, "hold_bad"), (27, "hold_limit")):
            path = os.path.join(work, name + ".def")
            with open(path, "w") as handle:
                handle.write(hold_top_def(after_buffer))
            hold_runs.append(run_check(["--top", path] + lefs + ["--targets"]))

    faults = []
    if run.returncode != 1:
        faults.append(f"exit code {run.returncode}, expected 1")
    for item in EXPECTED_FAILS:
        if verdicts.get(item, ("no line",))[0] != "FAIL":
            faults.append(f"{item} gave {verdicts.get(item, ('no line',))[0]}, expected FAIL")
    for item in EXPECTED_PASSES:
        if verdicts.get(item, ("no line",))[0] != "PASS":
            faults.append(f"{item} gave {verdicts.get(item, ('no line',))[0]}, expected PASS")
    if "not stitched yet" not in run.stdout:
        faults.append("the scan item does not say 'not stitched yet'")
    if any(item.startswith(("slvt:", "instances:", "holdcells:")) for item in verdicts):
        faults.append("cell targets were checked without --targets")

    if targets_run.returncode != 1:
        faults.append(f"exit code with --targets {targets_run.returncode}, expected 1")
    for item, (verdict, words) in EXPECTED_TARGETS.items():
        found, text = targets.get(item, ("no line", ""))
        if found != verdict or words not in text:
            faults.append(f"{item} gave {found} '{text}', expected {verdict} with '{words}'")

    found, text = targets.get("holdcells:cxp_top", ("no line", ""))
    if found != "FAIL" or "could not check: no clock net" not in text:
        faults.append(f"holdcells:cxp_top on a top without a clock net gave {found} '{text}'")

    (bad_run, bad), (limit_run, limit) = hold_runs
    found, text = bad.get("holdcells:cxp_top", ("no line", ""))
    if found != "FAIL":
        faults.append(f"holdcells:cxp_top with 323 cells gave {found}, expected FAIL")
    for words in EXPECTED_HOLD_LINES:
        if words not in bad_run.stdout:
            faults.append(f"holdcells:cxp_top does not say '{words}'")
    found, text = limit.get("holdcells:cxp_top", ("no line", ""))
    if found != "PASS" or EXPECTED_HOLD_AT_LIMIT not in text:
        faults.append(f"holdcells:cxp_top with 300 cells gave {found} '{text}', expected PASS")

    for fault in faults:
        print("test_check_floorplan: " + fault)
    print("test_check_floorplan: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
