#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bench_faults.py  Bench runs on RTL copies with one fault each
# ---------------------------------------------------------------------------
"""Run from the repository root. A fault counts as caught only when its run
fails with the message given, and only after the unchanged copy has passed
the same runs. A fault that shows only from some power-up states is run from
a list of random starts, and counts as caught at the first start at which it
fails with the message while the unchanged copy passes from that start."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

# ===========================================================================
# Faults
# ===========================================================================

# Random starts, as sign-off's gate-level runs take them
RANDOM_STARTS = [["+verilator+rand+reset+2", f"+verilator+seed+{seed}"] for seed in range(1, 41)]

# name: (file, [(text, replacement)], runs, message that a failing run prints[, starts])
FAULTS = {
    "fill_takes_forward_slot": (
        "rtl/cxp_slice.sv",
        [("assign need_fwd = slot_op.snoop;", "assign need_fwd = slot_op.snoop | ~slot_op.mode[1];"),
         ("assign c_need_fwd = c_op.snoop;", "assign c_need_fwd = c_op.snoop | ~c_op.mode[1];")],
        ["fill_pass"],
        r"fill_pass: fab_fill_ready low"),
    "back_invalidates_first": (
        "rtl/cxp_slice.sv",
        [("assign port_biq = biq_valid & (prefer_biq | ~fifo_valid);", "assign port_biq = biq_valid;")],
        ["turns_victims"],
        r"turns_victims: forwarded snoop answered in \d+ cycles beside the victims"),
    "snoops_first": (
        "rtl/cxp_slice.sv",
        [("assign port_biq = biq_valid & (prefer_biq | ~fifo_valid);",
          "assign port_biq = biq_valid & ~fifo_valid;")],
        ["turns_snoops"],
        r"turns_snoops: \d+ cycles between fills to full sets"),
    "back_invalidate_address": (
        "rtl/cxp_slice.sv",
        [("assign fwd_addr     = port_biq ? biq_addr : fifo_head.addr;",
          "assign fwd_addr     = port_biq ? biq_addr ^ 1'b1 : fifo_head.addr;")],
        ["victims"],
        r"back-invalidate for [0-9a-f]+, which is no victim"),
    "ready_one_edge_late": (
        "rtl/cxp_top_reset.sv",
        [("assign fabric_reset_pending = g_pipeline[5].stage_first;",
          "assign fabric_reset_pending = g_pipeline[5].stage_second;")],
        ["reset"],
        r"fabric ready high at edge 5 of a reset"),
    "ahb_reset_one_edge_late": (
        "rtl/cxp_top_reset.sv",
        [("assign ahb_reset = ~reset_n_selected;", "assign ahb_reset = g_pipeline[0].stage_first;")],
        ["reset"],
        r"AHB"),
    "ahb_wait_state": (
        "rtl/cxp_top_ahb.sv",
        [("    ahb_hreadyout <= ~(transfer & transfer_error);\n"
          "    ahb_hresp     <= (transfer & transfer_error) | ~ahb_hreadyout;",
          "    ahb_hreadyout <= ~transfer;\n"
          "    ahb_hresp     <= (transfer & transfer_error) | (~ahb_hreadyout & ~okay_wait);\n"
          "    okay_wait     <= transfer & ~transfer_error;"),
         ("  logic [3:0] index;\n", "  logic [3:0] index;\n  logic       okay_wait;\n")],
        ["ahb"],
        r"AHB data phase to [0-9a-f]+ not OKAY in its first cycle"),
    "proxy_up_one_edge_late": (
        "rtl/cxp_tracker_link_state.sv",
        [("      lnk_proxy_up     <= 1'b0;", "      lnk_proxy_up     <= lnk_proxy_up & link_active;")],
        ["reset"],
        r"output not reset at edge 6 of a reset \(proxy_up 1"),
    # The ready powers up high and keeps it through the power-up reset, which
    # only a random start shows. The run has no later reset, so the message
    # names the first edge at which the ready is defined.
    "ready_reset_lost": (
        "rtl/cxp_top_request.sv",
        [("      fab_snp_req_ready <= 1'b0;", "      fab_snp_req_ready <= fab_snp_req_ready;")],
        ["ahb"],
        r"fabric ready high at edge 5 of a reset",
        RANDOM_STARTS),
    "ahb_response_in_reset": (
        "rtl/cxp_top_ahb.sv",
        [("    ahb_hresp     <= (transfer & transfer_error) | ~ahb_hreadyout;",
          "    ahb_hresp     <= (transfer & transfer_error) | ~ahb_hreadyout | (reset & ~reset_seen);\n"
          "    reset_seen    <= reset;"),
         ("  logic [3:0] index;\n", "  logic [3:0] index;\n  logic       reset_seen;\n")],
        ["reset"],
        r"AHB slave not ready and OKAY outside a transfer \(hreadyout 1 hresp 1\) at edge 4 of a reset"),
    "forward_all_reset_lost": (
        "rtl/cxp_top_ahb.sv",
        [("      forward_all    <= 1'b0;", "      forward_all    <= forward_all_next;")],
        ["reset"],
        r"register 004 read 00000001, expected 00000000"),
}

BENCH = ["tb/cxp_tb_pkg.sv", "tb/cxp_tb.sv"]
PERIOD = "1.0416"


# ===========================================================================
# Build and run
# ===========================================================================

def rtl_files(root):
    files = []
    for level in ("cxp_slice", "cxp_tracker", "cxp_top"):
        for line in (root / "rtl" / f"{level}.f").read_text().split():
            if line not in files:
                files.append(line)
    return files


def build(source, work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    sources = [str(source / path) for path in rtl_files(source)]
    sources += sorted(str(path) for path in pathlib.Path("sim").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "-j", str(jobs), "--top-module", "cxp_tb", "-Mdir", str(work / "obj"),
               "-o", "../cxp_tb"] + sources + BENCH
    with open(work / "build.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return done.returncode == 0


def run(work, name, plusargs=()):
    log_path = work / ("_".join([name] + [arg.split("+")[-1] for arg in plusargs]) + ".log")
    with open(log_path, "w") as log:
        subprocess.run([str(work / "cxp_tb")] + list(plusargs) + [f"+test={name}", f"+period_ns={PERIOD}"],
                       stdout=log, stderr=subprocess.STDOUT, timeout=120)
    lines = [line for line in log_path.read_text().splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS"
    errors = [line for line in lines if line.startswith("ERROR")]
    return passed, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default="build/bench/faults")
    parser.add_argument("--only", nargs="*", default=None)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    names = options.only or list(FAULTS)
    failed = False
    start = time.time()

    # Unchanged copy: every run used below from its usual start must pass
    runs = sorted({name for fault in names if len(FAULTS[fault]) == 4 for name in FAULTS[fault][2]})
    good = out / "good"
    if not build(pathlib.Path("."), good, options.jobs):
        print(f"{'good':26s} FAIL  bench did not build ({good / 'build.log'})")
        return 1
    for name in runs:
        passed, errors = run(good, name)
        print(f"{'good':26s} {'pass' if passed else 'FAIL':5s} {name}" + ("" if passed else f"  {errors[:1]}"))
        failed |= not passed

    # One fault at a time
    for fault in names:
        path, edits, fault_runs, message = FAULTS[fault][:4]
        starts = FAULTS[fault][4] if len(FAULTS[fault]) > 4 else None
        work = out / fault
        source = work / "src"
        shutil.rmtree(source, ignore_errors=True)
        shutil.copytree("rtl", source / "rtl")
        text = (source / path).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                print(f"{fault:26s} FAIL  the fault's text is not found once in {path}")
                failed = True
                break
            text = text.replace(old, new)
        else:
            (source / path).write_text(text)
            if not build(source, work, options.jobs):
                print(f"{fault:26s} FAIL  bench did not build ({work / 'build.log'})")
                failed = True
                continue
            for name in fault_runs:
                if starts is None:
                    passed, errors = run(work, name)
                    caught = not passed and any(re.search(message, line) for line in errors)
                    detail = errors[0] if errors else "no error printed"
                else:
                    caught = False
                    detail = f"not seen from {len(starts)} random starts"
                    for plusargs in starts:
                        passed, errors = run(work, name, plusargs)
                        if passed or not any(re.search(message, line) for line in errors):
                            continue
                        good_passed, good_errors = run(good, name, plusargs)
                        if not good_passed:
                            print(f"{'good':26s} FAIL  {name} {' '.join(plusargs)}  {good_errors[:1]}")
                            continue
                        caught = True
                        detail = f"{' '.join(plusargs)}: {errors[0]}"
                        break
                print(f"{fault:26s} {'caught' if caught else 'MISSED':6s} {name}: {detail}")
                failed |= not caught

    print(f"bench_faults: {len(names)} faults, {time.time() - start:.0f} s")
    print("BENCH FAULTS FAIL" if failed else "BENCH FAULTS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
