#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_timing_checks.py  Flat timing and clock report must fail bad cases
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASE = os.path.join(ROOT, "tests", "cases", "flat_timing")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBS = {
    "slow": ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"],
    "fast": ["asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"],
}

# ===========================================================================
# Bad netlists
# ===========================================================================

# The slice's flops hang on eight buffers of clock and its input crosses 40
# buffers, so setup fails at 300 ps and the slice's port registers are
# clocked far from the top's.

def chain(prefix, start, end, count):
    nets = [start] + [f"{prefix}_{i}" for i in range(1, count)] + [end]
    lines = [f"  wire {', '.join(nets[1:-1])};"]
    lines += [f"  BUFx2_ASAP7_75t_L {prefix}_buffer{i} (.A({nets[i]}), .Y({nets[i + 1]}));"
              for i in range(count)]
    return lines


def flop(name, clock, data, output):
    return f"  DFFHQNx1_ASAP7_75t_L {name} (.CLK({clock}), .D({data}), .QN({output}));"


def netlists():
    partition = ["  input clk;", "  input d_in;", "  output q_out;"]
    slice_lines = (["module cxp_slice (clk, d_in, q_out);"] + partition
                   + ["  wire clk_late, d_late, captured;"]
                   + chain("clock", "clk", "clk_late", 8) + chain("data", "d_in", "d_late", 40)
                   + [flop("r_in", "clk_late", "d_late", "captured"),
                      flop("r_out", "clk_late", "captured", "q_out"), "endmodule"])
    tracker_lines = (["module cxp_tracker (clk, d_in, q_out);"] + partition
                     + [flop("r_hold", "clk", "d_in", "q_out"), "endmodule"])
    top_lines = ["module cxp_top (clk, in_data, out_data);", "  input clk;", "  input in_data;",
                 "  output out_data;", "  wire launched, tracked;", "  wire [3:0] returned;",
                 "  wire [3:0] captured;", flop("t_launch", "clk", "in_data", "launched")]
    for index in range(4):
        top_lines.append(f"  cxp_slice u_slice{index} (.clk(clk), .d_in(launched), .q_out(returned[{index}]));")
        top_lines.append(flop(f"t_capture{index}", "clk", f"returned[{index}]", f"captured[{index}]"))
    top_lines += ["  cxp_tracker u_tracker (.clk(clk), .d_in(captured[0]), .q_out(tracked));",
                  flop("t_out", "clk", "tracked", "out_data"), "endmodule"]
    return {"cxp_top": top_lines, "cxp_slice": slice_lines, "cxp_tracker": tracker_lines}


# The top's SPEF names a pin that the netlist does not have.
SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

"""
TOP_SPEF_NET = """*D_NET launched 1.0
*CONN
*I t_launch:QN O
*I u_slice0:d_in I
*CAP
1 t_launch:QN 0.5
2 u_slice0:d_in 0.4
3 t_missing:A 0.1
*RES
1 t_launch:QN u_slice0:d_in 0.1
*END
"""
PARTITION_SPEF_NETS = {
    "cxp_slice": "*D_NET captured 0.2\n*CONN\n*I r_in:QN O\n*I r_out:D I\n*CAP\n1 r_out:D 0.2\n*END\n",
    "cxp_tracker": "*D_NET d_in 0.2\n*CONN\n*P d_in I\n*I r_hold:D I\n*CAP\n1 r_hold:D 0.2\n*END\n",
}


# ===========================================================================
# Runs
# ===========================================================================

def session(script, environment, log):
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                          os.path.join(ROOT, "scripts", script)],
                         env={**os.environ, **environment}, capture_output=True, text=True, timeout=300)
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)


def summary(kind, folder):
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "timing_summary.py"), kind, folder],
                         capture_output=True, text=True, timeout=60)
    print(run.stdout)
    verdicts = {}
    for line in run.stdout.splitlines():
        fields = line.split(None, 2)
        if len(fields) >= 2 and fields[0] in ("PASS", "FAIL", "OPEN"):
            verdicts[fields[1]] = (fields[0], fields[2] if len(fields) > 2 else "")
    return run.returncode, verdicts


def expect(faults, verdicts, item, verdict, words=""):
    found, text = verdicts.get(item, ("no line", ""))
    if found != verdict or words not in text:
        faults.append(f"{item} gave {found} '{text}', expected {verdict} with '{words}'")


def main():
    faults = []
    with tempfile.TemporaryDirectory(prefix="timing_checks_") as work:
        files = []
        for level, lines in netlists().items():
            path = os.path.join(work, f"{level}.v")
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            files.append(path)
        sdc = os.path.join(CASE, "cxp_top_test.sdc")
        libs = {corner: " ".join(os.path.join(LIBRARY, name) for name in names)
                for corner, names in LIBS.items()}

        # Flat timing with no parasitics, asked for explicitly
        flat = os.path.join(work, "flat")
        os.makedirs(flat)
        session("flat_sta.tcl", {
            "FLAT_MODE": "func", "FLAT_CORNER": "slow", "FLAT_PARASITICS": "none",
            "FLAT_CLOCKS": "propagated", "FLAT_OUT": os.path.join(flat, "func_slow"),
            "FLAT_LIBS": libs["slow"], "FLAT_NETLISTS": " ".join(files), "FLAT_SDC": sdc,
        }, os.path.join(flat, "func_slow.log"))
        code, verdicts = summary("flat", flat)
        if code != 1:
            faults.append(f"flat summary exit code {code}, expected 1")
        expect(faults, verdicts, "flat_timing.func.slow.setup", "FAIL", "endpoints failing")
        expect(faults, verdicts, "flat_timing.func.fast.run", "FAIL", "could not run")

        # Extracted parasitics named but absent: the session must not pass
        missing = os.path.join(work, "missing")
        os.makedirs(missing)
        session("flat_sta.tcl", {
            "FLAT_MODE": "func", "FLAT_CORNER": "slow", "FLAT_PARASITICS": "extracted",
            "FLAT_CLOCKS": "propagated", "FLAT_OUT": os.path.join(missing, "func_slow"),
            "FLAT_LIBS": libs["slow"], "FLAT_NETLISTS": " ".join(files), "FLAT_SDC": sdc,
            "FLAT_SPEF_cxp_top": os.path.join(work, "none.spef"),
            "FLAT_SPEF_cxp_slice": os.path.join(work, "none.spef"),
            "FLAT_SPEF_cxp_tracker": os.path.join(work, "none.spef"),
        }, os.path.join(missing, "func_slow.log"))
        code, verdicts = summary("flat", missing)
        expect(faults, verdicts, "flat_timing.func.slow.run", "FAIL", "could not run")

        # A SPEF line that names no pin of the netlist
        spef = {}
        for level in ("cxp_top", "cxp_slice", "cxp_tracker"):
            spef[level] = os.path.join(work, f"{level}.spef")
            with open(spef[level], "w") as handle:
                handle.write(SPEF_HEADER.format(design=level) + PARTITION_SPEF_NETS.get(level, TOP_SPEF_NET))
        unread = os.path.join(work, "unread")
        os.makedirs(unread)
        session("flat_sta.tcl", {
            "FLAT_MODE": "func", "FLAT_CORNER": "slow", "FLAT_PARASITICS": "extracted",
            "FLAT_CLOCKS": "propagated", "FLAT_OUT": os.path.join(unread, "func_slow"),
            "FLAT_LIBS": libs["slow"], "FLAT_NETLISTS": " ".join(files), "FLAT_SDC": sdc,
            **{f"FLAT_SPEF_{level}": path for level, path in spef.items()},
        }, os.path.join(unread, "func_slow.log"))
        code, verdicts = summary("flat", unread)
        expect(faults, verdicts, "flat_timing.func.slow.parasitics", "FAIL", "t_missing")

        # Clock report, flat, with a tree and with ideal clocks
        for clocks in ("propagated", "ideal"):
            folder = os.path.join(work, "clock_" + clocks)
            os.makedirs(folder)
            for corner in ("slow", "fast"):
                session("clock_report.tcl", {
                    "CLOCK_SCOPE": "flat", "CLOCK_CORNER": corner, "CLOCK_PARASITICS": "none",
                    "CLOCK_CLOCKS": clocks, "CLOCK_OUT": os.path.join(folder, f"flat_{corner}"),
                    "CLOCK_LIBS": libs[corner], "CLOCK_NETLISTS": " ".join(files), "CLOCK_SDC": sdc,
                }, os.path.join(folder, f"flat_{corner}.log"))
            code, verdicts = summary("clock", folder)
            if code != 1:
                faults.append(f"clock summary ({clocks}) exit code {code}, expected 1")
            if clocks == "propagated":
                expect(faults, verdicts, "clock_report.cross_level.slow", "FAIL", "u_slice")
                expect(faults, verdicts, "clock_report.cross_level.fast", "FAIL", "u_slice")
            else:
                expect(faults, verdicts, "clock_report.tree", "FAIL", "ideal")

    for fault in faults:
        print("test_timing_checks: " + fault)
    print("test_timing_checks: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
