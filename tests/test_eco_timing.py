#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_eco_timing.py  Stage timing summary must fail bad cases
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "eco_timing.py")
SESSIONS = ["func_WC", "func_BC", "shift_WC", "shift_BC"]


def session(mode, corner, setup=15.0, hold=3.1, extra=(), end=True):
    lines = [f"mode {mode} corner {corner}", f"worst_setup {setup}", f"worst_hold {hold}",
             "setup {u_ahb.ahb_hrdata[13]$_SDFFE_PN0P_/D} 16.66"]
    lines += list(extra)
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


def run(files, flags=()):
    with tempfile.TemporaryDirectory() as folder:
        for name, text in files.items():
            with open(os.path.join(folder, name + ".txt"), "w") as stream:
                stream.write(text)
        result = subprocess.run([sys.executable, SCRIPT, folder, *flags], capture_output=True, text=True)
        return result.returncode, result.stdout


def good():
    return {name: session(*name.split("_")) for name in SESSIONS}


def main():
    failures = []

    status, output = run(good())
    if status != 0 or "verdict met" not in output:
        failures.append(f"met case: exit {status}, {output!r}")

    files = good()
    files["func_BC"] = session("func", "BC", hold=-6.25,
                               extra=["hold {u_ahb.local_increment[0]$_SDFF_PN0_/SI} -6.25 0"])
    status, output = run(files)
    if status != 0 or "verdict missed" not in output or "miss hold -6.2" not in output:
        failures.append(f"hold miss: exit {status}, {output!r}")

    files = good()
    files["shift_WC"] = session("shift", "WC", end=False)
    status, output = run(files)
    if status != 2:
        failures.append(f"incomplete session: exit {status}")

    files = good()
    del files["shift_BC"]
    status, output = run(files)
    if status != 2:
        failures.append(f"missing session: exit {status}")

    files = good()
    files["func_WC"] = session("func", "WC", extra=["slack 1.0"])
    status, output = run(files)
    if status != 2:
        failures.append(f"unparsed line: exit {status}")

    files = good()
    files["func_flat_BC"] = session("func", "BC")
    status, output = run(files, ["--flat"])
    if status != 2:
        failures.append(f"missing flat session: exit {status}")

    files["shift_flat_BC"] = session("shift", "BC", hold=-2.7, extra=[
        "partition_hold {u_slice0/u_queue1.g_entry[2].stored[41]$_DFF_P_/D} -2.70"])
    status, output = run(files, ["--flat"])
    if status != 0 or "verdict missed" not in output or "miss partition_hold -2.7" not in output:
        failures.append(f"partition hold miss: exit {status}, {output!r}")

    files["shift_flat_BC"] = session("shift", "BC")
    status, output = run(files, ["--flat"])
    if status != 0 or "verdict met" not in output:
        failures.append(f"flat met case: exit {status}, {output!r}")

    status, output = run(files, ["--flat", "--flat-slow"])
    if status != 2:
        failures.append(f"missing slow flat session: exit {status}")

    files["func_flat_WC"] = session("func", "WC", setup=-9.8, extra=[
        "setup {u_request.g_snoop_slot[0].u_gate.u_icg/ENA} -9.80"])
    files["shift_flat_WC"] = session("shift", "WC")
    status, output = run(files, ["--flat", "--flat-slow"])
    if status != 0 or "verdict missed" not in output or "miss setup -9.8" not in output:
        failures.append(f"flat setup miss: exit {status}, {output!r}")

    files["func_flat_WC"] = session("func", "WC", extra=[
        "partition_setup {u_tracker/u_rx_queue.input_type[1]$_DFFE_PP_/D} -1.50"])
    status, output = run(files, ["--flat", "--flat-slow"])
    if status != 0 or "verdict missed" not in output or "miss partition_setup -1.5" not in output:
        failures.append(f"partition setup miss: exit {status}, {output!r}")

    files["func_flat_WC"] = session("func", "WC")
    status, output = run(files, ["--flat", "--flat-slow"])
    if status != 0 or "verdict met" not in output:
        failures.append(f"slow flat met case: exit {status}, {output!r}")

    status, output = run(files, ["--flat-slow"])
    if status != 2:
        failures.append(f"slow flat without flat: exit {status}")

    # Flat hold target: a flat hold line of the top under the target is a
    # miss that the stage mends; a port is left to its budget
    files = good()
    files["func_flat_BC"] = session("func", "BC")
    files["shift_flat_BC"] = session("shift", "BC", hold=1.8, extra=[
        "hold {u_ahb.local_increment[0]$_SDFF_PN0_/SE} 1.80 0"])
    status, output = run(files, ["--flat"])
    if status != 0 or "verdict met" not in output:
        failures.append(f"flat hold under target, no target: exit {status}, {output!r}")
    status, output = run(files, ["--flat", "--flat-hold-target", "3"])
    if status != 0 or "verdict missed" not in output or "miss hold_target 1.8" not in output:
        failures.append(f"flat hold under target: exit {status}, {output!r}")
    status, output = run(files, ["--flat", "--flat-hold-target", "1.5"])
    if status != 0 or "verdict met" not in output:
        failures.append(f"flat hold over target: exit {status}, {output!r}")

    files["shift_flat_BC"] = session("shift", "BC", hold=1.8, extra=["hold fab_snp_req_valid 1.80 1"])
    status, output = run(files, ["--flat", "--flat-hold-target", "3"])
    if status != 0 or "verdict met" not in output:
        failures.append(f"port under flat hold target: exit {status}, {output!r}")

    files["shift_flat_BC"] = session("shift", "BC", hold=1.8, extra=["hold fab_snp_req_valid 1.80"])
    status, output = run(files, ["--flat", "--flat-hold-target", "3"])
    if status != 2:
        failures.append(f"flat hold line without port flag: exit {status}")

    status, output = run(good(), ["--flat-hold-target", "3"])
    if status != 2:
        failures.append(f"flat hold target without flat: exit {status}")

    status, output = run(files, ["--flat", "--flat-hold-target"])
    if status != 2:
        failures.append(f"flat hold target without figure: exit {status}")

    # A flat setup line with its start (from or through) parses
    files = good()
    files["func_flat_BC"] = session("func", "BC")
    files["shift_flat_BC"] = session("shift", "BC")
    files["func_flat_WC"] = session("func", "WC", setup=-0.9, extra=[
        "setup {u_request.g_fill_slot[3].u_gate.u_icg/ENA} -0.90 from fab_fill_valid"])
    files["shift_flat_WC"] = session("shift", "WC")
    status, output = run(files, ["--flat", "--flat-slow"])
    if status != 0 or "verdict missed" not in output or "miss setup -0.9" not in output:
        failures.append(f"flat setup miss with start: exit {status}, {output!r}")

    for failure in failures:
        print("FAIL", failure)
    print("test_eco_timing:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
