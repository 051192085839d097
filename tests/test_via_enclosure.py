#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_via_enclosure.py  The via enclosure check must fail bad layouts
# ---------------------------------------------------------------------------
"""Small GDS files drawn here, in the platform's layer numbers and its
0.25 nm database unit, are measured by scripts/via_enclosure.py: the good
ones must pass, each bad one must fail (exit 1) with the named cut, and a
file that cannot be measured must stop the check (exit 2)."""

import os
import subprocess
import sys
import tempfile

import klayout.db as kdb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "via_enclosure.py")

M5, V5, M6, M6_PIN = (50, 0), (55, 0), (60, 0), (60, 251)


def nm(value):
    """nm to database units (0.25 nm)"""
    return int(round(value * 4))


def draw(path, shapes, child_shapes=()):
    """shapes: (layer, x0, y0, x1, y1) in nm in the top cell; child_shapes
    the same in a cell placed once at the origin"""
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    if child_shapes:
        child = layout.create_cell("child")
        for layer, *box in child_shapes:
            child.shapes(layout.layer(*layer)).insert(kdb.Box(*[nm(v) for v in box]))
        top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans()))
    for layer, *box in shapes:
        top.shapes(layout.layer(*layer)).insert(kdb.Box(*[nm(v) for v in box]))
    layout.write(path)


def run(path):
    result = subprocess.run([sys.executable, SCRIPT, path, "--rules", "V5.M5.EN.1"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def via(x, y):
    """a V5 cut (24 x 32 nm) centred at x, y, with its M6 landing"""
    return [(V5, x - 12, y - 16, x + 12, y + 16), (M6, x - 23, y - 16, x + 23, y + 16)]


def main():
    failures = []
    cases = {
        # M5 wire 24 nm wide: the cut's east and west sides get nothing, so
        # both ends need 11 nm
        "mid-wire": (True, [(M5, -12, -500, 12, 500)] + via(0, 0), ()),
        "line end at 11 nm": (True, [(M5, -12, -500, 12, 27)] + via(0, 0), ()),
        "line end at 8 nm": (False, [(M5, -12, -500, 12, 24)] + via(0, 0), ()),
        # a stub as long as the cut plus 4 nm at each end
        "short stub": (False, [(M5, -12, -20, 12, 20)] + via(0, 0), ()),
        # a 120 nm strap covers west and east by 48 nm: its end may be short
        "strap end": (True, [(M5, -60, -500, 60, 18)] + via(0, 0), ()),
        # a strap 40 nm wide gives 8 nm on each side: short
        "narrow strap end": (False, [(M5, -20, -500, 20, 18)] + via(0, 0), ()),
        # the end extension drawn in the parent, the cut in a child cell
        "extension across hierarchy": (True, [(M5, -12, 0, 12, 27)],
                                       [(M5, -12, -500, 12, 0)] + via(0, 0)),
        # a pin shape is not metal
        "extension only as pin": (False, [(M5, -12, -500, 12, 20), ((50, 251), -12, 20, 12, 40)]
                                  + via(0, 0), ()),
        # no M5 at all under the cut
        "unlanded cut": (False, via(0, 0), ()),
    }
    with tempfile.TemporaryDirectory() as folder:
        for label, (good, shapes, child) in cases.items():
            path = os.path.join(folder, "case.gds")
            draw(path, shapes, child)
            code, text = run(path)
            if good and code != 0:
                failures.append(f"{label}: exit {code} on a good layout\n{text}")
            if not good and (code != 1 or "V5.M5.EN.1   cut (-0.012, -0.016)" not in text):
                failures.append(f"{label}: exit {code} on a bad layout\n{text}")

        # the figure printed for the 8 nm line end
        path = os.path.join(folder, "end.gds")
        draw(path, cases["line end at 8 nm"][1])
        code, text = run(path)
        if "N 8.00" not in text or "S >=11.00" not in text or "W 0.00" not in text:
            failures.append(f"line end figures wrong\n{text}")

        # files that cannot be measured
        empty = os.path.join(folder, "empty.gds")
        draw(empty, [(M5, 0, 0, 100, 100)])
        for label, path in {"no cut": empty, "missing file": os.path.join(folder, "none.gds")}.items():
            code, text = run(path)
            if code != 2:
                failures.append(f"{label}: exit {code}, not 2\n{text}")

    if failures:
        print("FAIL via_enclosure:\n" + "\n".join(failures))
        sys.exit(1)
    print(f"PASS via_enclosure: {sum(c[0] for c in cases.values())} good layouts pass, "
          f"{sum(not c[0] for c in cases.values())} bad ones fail with their cut, "
          "2 unreadable inputs stop the check")


if __name__ == "__main__":
    main()
