#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_sweep.py  Testbench runs from many random start states
# ---------------------------------------------------------------------------

"""Run the bench from random start states and report every failing start."""

import argparse
import concurrent.futures
import subprocess
import sys
import time
from pathlib import Path

# Lines that fail a run wherever they stand in its log
BENCH_MARKS = ("ERROR", "BENCH FAIL")
TOOL_MARKS = ("%Error", "%Fatal", "Assertion failed")


def start_arguments(start):
    if start == "ones":
        return ["+verilator+rand+reset+1"]
    return ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]


def judge(log, status):
    """Verdict and first error line of one finished run."""
    lines = [line.rstrip() for line in log.splitlines()]
    first_error = next((line for line in lines
                        if line.startswith(BENCH_MARKS) or any(mark in line for mark in TOOL_MARKS)), None)

    # Verilator appends its report lines, which start with a dash
    own = [line for line in lines if line and not line.startswith("- ")]
    last = own[-1] if own else ""

    if status != 0:
        return False, first_error or f"exit status {status}, last line: {last or '(no output)'}"
    if first_error:
        return False, first_error
    if last != "BENCH PASS":
        return False, f"no BENCH PASS, last line: {last or '(no output)'}"
    return True, ""


def run_one(binary, start, run, period, timeout, out):
    command = [str(binary), *start_arguments(start), f"+test={run}", f"+period_ns={period}"]
    log_path = out / f"{run}.{start}.log"
    began = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, errors="replace", timeout=timeout)
        log = result.stdout + result.stderr
        passed, reason = judge(log, result.returncode)
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else ""
        passed, reason = False, f"timed out after {timeout} s"
    except OSError as error:
        log = ""
        passed, reason = False, f"could not start {binary}: {error.strerror}"
    seconds = time.monotonic() - began
    log_path.write_text(" ".join(command) + "\n" + log)
    return start, run, passed, reason, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True, help="the bench built by Verilator")
    parser.add_argument("--starts", type=int, required=True, help="random starts, seeds 1 to N")
    parser.add_argument("--run", action="append", required=True, help="a run of the bench (+test=)")
    parser.add_argument("--period", default="1.0416", help="clock period in ns")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=600, help="seconds per run")
    parser.add_argument("--out", required=True, help="folder of the run logs")
    arguments = parser.parse_args()

    if arguments.starts < 1:
        print(f"RESET-SWEEP FAIL ({arguments.starts} starts)")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()

    # Random starts first, then the all-ones start
    starts = [*range(1, arguments.starts + 1), "ones"]
    jobs = [(start, run) for start in starts for run in arguments.run]
    began = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, arguments.binary, start, run, arguments.period,
                               arguments.timeout, out) for start, run in jobs]
        results = [future.result() for future in futures]
    elapsed = time.monotonic() - began

    failures = [result for result in results if not result[2]]
    passes = len(results) - len(failures)
    failed_starts = {result[0] for result in failures}
    longest = max(result[4] for result in results)

    print(f"binary        {arguments.binary}")
    print(f"starts        {len(starts)} (seeds 1 to {arguments.starts} and all ones)")
    print(f"runs          {len(results)} ({', '.join(arguments.run)} from every start)")
    print(f"passes        {passes}")
    print(f"failed starts {len(failed_starts)}")
    print(f"time          {elapsed:.0f} s on {arguments.jobs} jobs, longest run {longest:.1f} s")
    if failures:
        print()
        print(f"{'Seed':<6} {'Run':<14} First error")
        for start, run, _, reason, _ in failures:
            print(f"{start!s:<6} {run:<14} {reason}")
        print()
        print(f"RESET-SWEEP FAIL ({len(failures)} of {len(results)} runs, logs in {out})")
        return 1
    print("RESET-SWEEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
