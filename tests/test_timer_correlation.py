#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_timer_correlation.py  Timer correlation must fail bad inputs
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "timer_correlation.py")

# A register fed by an input port drives a partition, whose output feeds a
# second register. Positions in um.
CELLS = [
    ("input_buffer", "BUFx2_ASAP7_75t_L", "logic", 1.0, 1.0),
    ("clock_buffer", "BUFx12f_ASAP7_75t_L", "logic", 2.0, 5.0),
    ("first$_DFF_P_", "SDFHx1_ASAP7_75t_L", "register", 5.0, 1.0),
    ("second$_DFF_P_", "SDFHx1_ASAP7_75t_L", "register", 9.0, 1.0),
    ("u_slice0", "cxp_slice", "block", 20.0, 20.0),
]
PINS = [
    ("input_buffer/A", "INPUT", "data_in"),
    ("input_buffer/Y", "OUTPUT", "data_net"),
    ("clock_buffer/A", "INPUT", "clk"),
    ("clock_buffer/Y", "OUTPUT", "clock_net"),
    ("first$_DFF_P_/D", "INPUT", "data_net"),
    ("first$_DFF_P_/SI", "INPUT", "scan_in[0]"),
    ("first$_DFF_P_/CLK", "INPUT", "clock_net"),
    ("first$_DFF_P_/QN", "OUTPUT", "first_q"),
    ("u_slice0/snp_valid", "INPUT", "first_q"),
    ("u_slice0/clk", "INPUT", "clock_net"),
    ("u_slice0/evt_local", "OUTPUT", "slice_out"),
    ("second$_DFF_P_/D", "INPUT", "slice_out"),
    ("second$_DFF_P_/CLK", "INPUT", "clock_net"),
]
PORTS = [("data_in", "INPUT", "data_in"), ("clk", "INPUT", "clk"),
         ("scan_in[0]", "INPUT", "scan_in[0]")]

# endpoint, startpoint, data path pins back to the launch
ENDS = [
    ("first$_DFF_P_/D", "data_in", "first$_DFF_P_/D input_buffer/Y input_buffer/A data_in"),
    ("u_slice0/snp_valid", "first$_DFF_P_/QN",
     "u_slice0/snp_valid first$_DFF_P_/QN first$_DFF_P_/CLK"),
    ("second$_DFF_P_/D", "u_slice0/evt_local", "second$_DFF_P_/D u_slice0/evt_local u_slice0/clk"),
    ("first$_DFF_P_/SI", "scan_in[0]", "first$_DFF_P_/SI scan_in[0]"),
]


def flow_text(hold=(20.0, 30.0, 40.0, 50.0), cells=CELLS, extra=(), end=True):
    lines = ["\t".join(["session", "db.odb", "db.sdc", "placement", "WC BC"])]
    for (pin, start, path), slack in zip(ENDS, hold):
        lines.append("\t".join(["slack", "WC", "max", "setup", "0", f"{slack + 300:.3f}", pin, start, path]))
        lines.append("\t".join(["slack", "BC", "min", "hold", "0", f"{slack:.3f}", pin, start, path]))
    lines += ["worst\tWC\tmax\t320.000", "worst\tBC\tmin\t20.000",
              "sink\tBC\tfirst$_DFF_P_/CLK\t300.000", "sink\tBC\tsecond$_DFF_P_/CLK\t302.000"]
    lines += ["\t".join(["cell", name, master, kind, f"{x:.3f}", f"{y:.3f}"])
              for name, master, kind, x, y in cells]
    lines += ["\t".join(["pin", *entry]) for entry in PINS]
    lines += ["\t".join(["port", *entry]) for entry in PORTS]
    lines += list(extra)
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


def signoff_text(side, hold=(15.0, 30.5, 33.0, 52.0), rename=""):
    lines = ["call\tcreate_clock\tSDC:1\t\t", "register\tfirst$_DFF_P_/CLK\t0\t0\t1\t0\t0.01\t0.01"]
    for (pin, start, _), slack in zip(ENDS, hold):
        role, value = ("hold", slack) if side == "min" else ("setup", slack + 300)
        lines.append("\t".join(["slack", side, role, "0", f"{value / 1000:.6f}", pin + rename, start]))
    lines += [f"worst\t{side}\t0.015", "sink\tclk\tfirst$_DFF_P_/CLK\t0.295", "end"]
    return "\n".join(lines) + "\n"


def run(flow=None, slow=None, fast=None, right_netlist=None):
    with tempfile.TemporaryDirectory() as folder:
        files = {"flow.tsv": flow, "mode/SS/sta.tsv": slow, "mode/FF/sta.tsv": fast,
                 "right.tsv": right_netlist}
        for name, text in files.items():
            if text is None:
                continue
            path = os.path.join(folder, name)
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as stream:
                stream.write(text)
        command = [sys.executable, SCRIPT, "--mode", "func",
                   "--left", "flow:" + os.path.join(folder, "flow.tsv"),
                   "--right", "signoff:" + os.path.join(folder, "mode"),
                   "--right-netlist", os.path.join(folder, "right.tsv")]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr


def good():
    return {"flow": flow_text(), "slow": signoff_text("max"), "fast": signoff_text("min"),
            "right_netlist": flow_text()}


def main():
    failures = []

    status, output = run(**good())
    expected = ["matched 4", "input_port             1     5.00", "into_partition         1    -0.50",
                "out_of_partition       1     7.00", "scan_shift             1    -2.00",
                "under 23.0 ps: left     1 (1 common), right     1", "arrival left minus right at 1 registers: most 5.00"]
    if status != 0 or not all(text in output for text in expected):
        failures.append(f"good case: exit {status}, {output!r}")

    case = good()
    case["flow"] = flow_text(extra=["slack\tBC\tmin\thold\t0\t1.0\tfirst$_DFF_P_/D"])
    status, output = run(**case)
    if status != 2 or "unparsed" not in output:
        failures.append(f"short slack line: exit {status}, {output!r}")

    case = good()
    case["flow"] = flow_text(extra=["timing looks fine"])
    status, output = run(**case)
    if status != 2:
        failures.append(f"unknown line: exit {status}")

    case = good()
    case["slow"] = signoff_text("max").replace("end\n", "latency\tclk\t0.3\nend\n")
    status, output = run(**case)
    if status != 2 or "unparsed" not in output:
        failures.append(f"unknown record kind: exit {status}")

    case = good()
    case["fast"] = signoff_text("min") + "warning\tx\n"
    status, output = run(**case)
    if status != 2:
        failures.append(f"text after end: exit {status}")

    case = good()
    case["fast"] = signoff_text("min").replace("slack\tmin\thold\t0\t0.015000", "slack\tmin\thold\t0\tabc")
    status, output = run(**case)
    if status != 2:
        failures.append(f"bad number: exit {status}")

    case = good()
    case["flow"] = flow_text(end=False)
    status, output = run(**case)
    if status != 2 or "no end" not in output:
        failures.append(f"no end line: exit {status}")

    case = good()
    del case["fast"]
    status, output = run(**case)
    if status != 2 or "missing" not in output:
        failures.append(f"missing file: exit {status}")

    case = good()
    case["fast"] = ""
    status, output = run(**case)
    if status != 2:
        failures.append(f"empty file: exit {status}")

    case = good()
    case["fast"] = signoff_text("min", rename="_renamed")
    status, output = run(**case)
    if status != 1 or "no endpoint matched" not in output:
        failures.append(f"empty match: exit {status}, {output!r}")

    # A resized clock buffer changes every clock, so nothing matches
    case = good()
    resized = [("clock_buffer", "BUFx16f_ASAP7_75t_L", "logic", 2.0, 5.0) if cell[0] == "clock_buffer"
               else cell for cell in CELLS]
    case["right_netlist"] = flow_text(cells=resized)
    status, output = run(**case)
    if status != 1 or "clock 4" not in output:
        failures.append(f"changed clock: exit {status}, {output!r}")

    # A moved input buffer leaves out only the port path
    case = good()
    moved = [("input_buffer", "BUFx2_ASAP7_75t_L", "logic", 1.5, 1.0) if cell[0] == "input_buffer"
             else cell for cell in CELLS]
    case["right_netlist"] = flow_text(cells=moved)
    status, output = run(**case)
    if status != 0 or "matched 3" not in output or "path 1" not in output:
        failures.append(f"moved cell: exit {status}, {output!r}")

    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
