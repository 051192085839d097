#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_reset_sweep.py  Reset sweep must fail bad runs
# ---------------------------------------------------------------------------

import os
import stat
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "reset_sweep.py")

# Stand-in for the bench: its behaviour is chosen by the Verilator seed, and
# the all-ones start always passes
BENCH = """#!/usr/bin/env python3
import os, sys, time
seed = next((a.split("+")[-1] for a in sys.argv if a.startswith("+verilator+seed+")), "ones")
behaviour = os.environ.get("BENCH_" + seed, "pass")
print("1 reset")
if behaviour == "pass":
    print("FIGURE cycles 4000")
    print("BENCH PASS")
    print("- V e r i l a t i o n   R e p o r t: Verilator 5")
elif behaviour == "no_pass":
    print("FIGURE cycles 4000")
elif behaviour == "bench_error":
    print("ERROR cycle 812: link not up with 16 receive credits and ready 29 cycles after lnk_link_up (15 credits)")
    print("BENCH FAIL")
elif behaviour == "assertion":
    print("[2143] %Error: cxp_slice_evict_buffer.sv:167: Assertion failed in cxp_tb.dut.u_slice0.u_evict")
    print("BENCH PASS")
elif behaviour == "crash":
    sys.stdout.flush()
    os.abort()
elif behaviour == "hang":
    sys.stdout.flush()
    time.sleep(60)
"""


def sweep(behaviours, starts=3, binary=None):
    with tempfile.TemporaryDirectory() as folder:
        bench = os.path.join(folder, "cxp_tb")
        with open(bench, "w") as stream:
            stream.write(BENCH)
        os.chmod(bench, stat.S_IRWXU)
        environment = dict(os.environ, **{f"BENCH_{seed}": kind for seed, kind in behaviours.items()})
        command = [sys.executable, SCRIPT, "--binary", binary or bench, "--starts", str(starts),
                   "--run", "reset", "--run", "queues_reset", "--jobs", "4", "--timeout", "3",
                   "--out", os.path.join(folder, "runs")]
        result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=60)
        return result.returncode, result.stdout


def main():
    failures = []

    status, output = sweep({})
    if status != 0 or "RESET-SWEEP PASS" not in output or "passes        8" not in output:
        failures.append(f"good sweep: exit {status}, {output!r}")

    # Each bad run must fail the sweep and be named with its seed
    cases = {
        "no_pass": "no BENCH PASS, last line: FIGURE cycles 4000",
        "bench_error": "ERROR cycle 812: link not up",
        "assertion": "cxp_slice_evict_buffer.sv:167: Assertion failed",
        "crash": "exit status -6",
        "hang": "timed out after 3.0 s",
    }
    for kind, expected in cases.items():
        status, output = sweep({"2": kind})
        rows = [line for line in output.splitlines() if line.startswith("2 ")]
        if status != 1 or "RESET-SWEEP FAIL (2 of 8 runs" not in output or len(rows) != 2 \
                or not all(expected in row for row in rows):
            failures.append(f"{kind}: exit {status}, {output!r}")

    status, output = sweep({}, binary="/nonexistent/cxp_tb")
    if status != 1 or "RESET-SWEEP FAIL (8 of 8 runs" not in output or "could not start" not in output:
        failures.append(f"missing bench: exit {status}, {output!r}")

    status, output = sweep({}, starts=0)
    if status != 1:
        failures.append(f"no starts: exit {status}, {output!r}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"test_reset_sweep: {8 - len(failures)} of 8 cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
