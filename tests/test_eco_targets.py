#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_eco_targets.py  ECO target check must fail bad cases
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "eco_targets.py")
CASES = os.path.join(ROOT, "tests", "cases", "eco_targets")
LIMITS = ["--touched-max", "4", "--slvt-max", "35"]


def case(name):
    return os.path.join(CASES, name + ".def")


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edited(folder, source, name, old, new):
    """Copy of a case with one exact edit, written to the scratch folder."""
    with open(case(source)) as stream:
        text = stream.read()
    if text.count(old) != 1:
        raise SystemExit(f"test_eco_targets: {old!r} is not once in {source}")
    path = os.path.join(folder, name + ".def")
    with open(path, "w") as stream:
        stream.write(text.replace(old, new))
    return path


def without(folder, source, name, *instances):
    """Copy of a case without some components, with its count kept right."""
    with open(case(source)) as stream:
        lines = stream.readlines()
    dropped = [line for line in lines if line.lstrip().startswith("- ") and line.split()[1] in instances]
    if len(dropped) != len(instances):
        raise SystemExit(f"test_eco_targets: not every one of {instances} is in {source}")
    listed = sum(1 for line in lines if line.lstrip().startswith("- "))
    text = "".join(line for line in lines if line not in dropped)
    text = text.replace(f"COMPONENTS {listed} ;", f"COMPONENTS {listed - len(dropped)} ;")
    path = os.path.join(folder, name + ".def")
    with open(path, "w") as stream:
        stream.write(text)
    return path


def main():
    failures = []

    def expect(label, result, code, *texts):
        status, output = result
        if status != code or any(text not in output for text in texts):
            failures.append(f"{label}: exit {status}, {output!r}")

    # Committed cases
    expect("touched case", run(case("start"), case("touched"), *LIMITS), 1,
           "ECO TARGETS FAIL: touched share, SLVT share\n", "touched            4 (33.33%")
    expect("slice good pair", run(case("slice_start"), case("slice_round"), *LIMITS), 0,
           "frozen    4 of 4", "ECO TARGETS PASS")
    expect("top good pair", run(case("top_start"), case("top_round"), *LIMITS), 0,
           "frozen    5 of 5", "ECO TARGETS PASS")

    moved = "u_bank1_lo.u_macro location ( 1080 1080 ) now ( 1080 2160 )"
    expect("slice macro moved", run(case("slice_start"), case("slice_moved"), *LIMITS), 1,
           f"slice_moved.def: {moved}", "ECO TARGETS FAIL: frozen instances (1 changed)")
    expect("slice macro moved in a round",
           run(case("slice_start"), case("slice_round"), *LIMITS, "--rounds", case("slice_moved")), 1,
           f"slice_moved.def: {moved}", "frozen    4 of 4    " + case("slice_round"),
           "touched            1 (2.08%")

    flipped = "u_slice2 orientation FS now S"
    expect("top partition flipped", run(case("top_start"), case("top_flipped"), *LIMITS), 1,
           f"top_flipped.def: {flipped}", "ECO TARGETS FAIL: frozen instances (1 changed)")
    expect("closing stage, flipped pass",
           run("--frozen-only", case("top_start"), case("top_round"), "--rounds", case("top_flipped")), 1,
           f"top_flipped.def: {flipped}", "FROZEN INSTANCES FAIL: 1 changed")
    expect("closing stage, good", run("--frozen-only", case("top_start"), case("top_round")), 0,
           "FROZEN INSTANCES PASS")

    with tempfile.TemporaryDirectory() as folder:
        slice_macro = "    - u_bank1_lo.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) S ;\n"

        # Changes to macros and partitions
        path = without(folder, "slice_round", "removed", "u_bank1_lo.u_macro")
        expect("macro removed", run(case("slice_start"), path, *LIMITS), 1,
               "u_bank1_lo.u_macro fakeram_256x128 removed")

        path = edited(folder, "slice_round", "added", "COMPONENTS 54 ;\n",
                      "COMPONENTS 55 ;\n    - u_spare.u_macro fakeram_256x128 + FIXED ( 40000 1080 ) N ;\n")
        expect("macro added", run(case("slice_start"), path, *LIMITS), 1,
               "u_spare.u_macro fakeram_256x128 added at FIXED ( 40000 1080 ) N")

        path = edited(folder, "slice_round", "placed", slice_macro, slice_macro.replace("FIXED", "PLACED"))
        expect("macro no longer fixed", run(case("slice_start"), path, *LIMITS), 1,
               "u_bank1_lo.u_macro status FIXED now PLACED")

        path = edited(folder, "slice_round", "unplaced", slice_macro,
                      "    - u_bank1_lo.u_macro fakeram_256x128 + UNPLACED ;\n")
        expect("macro unplaced", run(case("slice_start"), path, *LIMITS), 1,
               "u_bank1_lo.u_macro status FIXED now UNPLACED")

        path = edited(folder, "top_round", "master", "    - u_slice3 cxp_slice ", "    - u_slice3 cxp_slice_b ")
        expect("partition master", run(case("top_start"), path, *LIMITS), 1,
               "u_slice3 master cxp_slice now cxp_slice_b")

        # A round without any partition fails on every one of them
        path = without(folder, "top_round", "no_partitions", "u_slice0", "u_slice1", "u_slice2", "u_slice3",
                       "u_tracker")
        status, output = run(case("top_start"), case("top_round"), *LIMITS, "--rounds", path)
        removed = [line for line in output.splitlines() if line.endswith(" removed")]
        if status != 1 or len(removed) != 5:
            failures.append(f"round without partitions: exit {status}, {output!r}")

        # Files the check cannot read
        path = edited(folder, "slice_round", "truncated", "END COMPONENTS\nEND DESIGN\n", "")
        expect("truncated round", run(case("slice_start"), case("slice_round"), *LIMITS, "--rounds", path), 2,
               "no complete COMPONENTS section")
        path = edited(folder, "slice_round", "count", "COMPONENTS 54 ;", "COMPONENTS 60 ;")
        expect("component count", run(case("slice_start"), path, *LIMITS), 2, "declares 60 components and lists 54")
        path = edited(folder, "slice_round", "unparsed", slice_macro, "    - u_bank1_lo.u_macro ;\n")
        expect("unparsed component", run(case("slice_start"), path, *LIMITS), 2, "unparsed component")
        path = edited(folder, "slice_round", "placement", slice_macro,
                      "    - u_bank1_lo.u_macro fakeram_256x128 + FIXED 1080 1080 S ;\n")
        expect("unparsed placement", run(case("slice_start"), path, *LIMITS), 2, "unparsed placement of u_bank1_lo")
        expect("missing round", run(case("slice_start"), case("slice_round"), *LIMITS, "--rounds",
                                    os.path.join(folder, "round9.def")), 2, "cannot read")
        path = without(folder, "slice_start", "bare_start", "u_bank0_hi.u_macro", "u_bank0_lo.u_macro",
                       "u_bank1_hi.u_macro", "u_bank1_lo.u_macro")
        expect("start without macros", run(path, case("slice_round"), *LIMITS), 2,
               "no macro or partition instance")

    # Arguments
    expect("limits missing", run(case("slice_start"), case("slice_round")), 2, "are required")
    expect("limits with --frozen-only", run("--frozen-only", case("slice_start"), case("slice_round"), *LIMITS), 2,
           "takes no share limit")

    for failure in failures:
        print("FAIL", failure)
    print("test_eco_targets:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
