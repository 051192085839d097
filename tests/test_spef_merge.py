#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_spef_merge.py  SPEF merge must fail bad inputs
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "spef_merge.py")

HEAD = '*SPEF "ieee 1481-1999"\n*DESIGN "top"\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n\n'


def net(name, cap):
    return f"*D_NET {name} {cap}\n*CONN\n*I a/Y O\n*CAP\n1 {name}:1 {cap}\n*END\n\n"


def run(base, other, names):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for index, text in enumerate((base, other, names)):
            path = os.path.join(folder, f"in{index}")
            with open(path, "w") as stream:
                stream.write(text)
            paths.append(path)
        out = os.path.join(folder, "out.spef")
        result = subprocess.run([sys.executable, SCRIPT, *paths, out], capture_output=True, text=True)
        text = open(out).read() if os.path.exists(out) else ""
        return result.returncode, text


def main():
    failures = []
    base = HEAD + net("clk_a", 1.0) + net("clk_b", 2.0) + net("data", 3.0)
    other = HEAD + net("clk_a", 5.0) + net("clk_b", 6.0) + net("data", 7.0)

    code, text = run(base, other, "clk_b\n")
    if code != 0 or "*D_NET clk_b 6.0" not in text or "*D_NET clk_a 1.0" not in text \
            or "*D_NET data 3.0" not in text:
        failures.append("good merge")

    bad = {
        "missing net": (base, other, "clk_c\n"),
        "name map": (base.replace("*T_UNIT", "*NAME_MAP\n*1 clk_a\n*T_UNIT"), other, "clk_a\n"),
        "unended section": (base.replace("*END\n\n*D_NET data", "*D_NET data", 1), other, "clk_a\n"),
        "stray line": (base + "garbage\n", other, "clk_a\n"),
    }
    for label, inputs in bad.items():
        code, _ = run(*inputs)
        if code == 0:
            failures.append(label)

    if failures:
        print("FAIL spef_merge: " + ", ".join(failures))
        sys.exit(1)
    print("PASS spef_merge: one good merge, four bad inputs refused")


if __name__ == "__main__":
    main()
