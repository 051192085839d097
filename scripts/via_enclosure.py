#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# via_enclosure.py  Via enclosure by metal on two opposite sides, whole die
# ---------------------------------------------------------------------------
"""Measure every via cut of a GDS against the kit's enclosure rules that
ask for a minimum enclosure by a metal on at least two opposite sides
(V2.M2.EN.1 to V7.M7.EN.1 of the ASAP7 design rules, and the 2 nm part of
V1.M1.EN.1).

A cut passes a rule when the metal, merged over the whole hierarchy,
covers the cut grown by the enclosure on its west and east sides, or the
cut grown by it on its south and north sides. Every cut of the die is
measured, line ends and short edges included; the die is not sampled.
Metal is the drawing datatype only (pin and label datatypes are not
metal). The 5 nm part of V1.M1.EN.1 and the one-side rules (V1.M2.EN.2,
V2.M3.EN.2 and the like) are not measured here.

Exit status: 0 when no cut breaks a rule, 1 when one does, 2 when the
check cannot run (a missing file, no top cell, or no via cut at all).
"""

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError as err:  # a check that cannot run fails
    print(f"via_enclosure: ERROR: klayout module not found ({err})")
    sys.exit(2)

# (rule, via layer, metal layer, enclosure in nm); GDS numbers of the
# platform's layer map (drawing datatype 0)
RULES = [
    ("V1.M1.EN.1", (21, 0), (19, 0), 2),
    ("V2.M2.EN.1", (25, 0), (20, 0), 5),
    ("V3.M3.EN.1", (35, 0), (30, 0), 5),
    ("V3.M4.EN.2", (35, 0), (40, 0), 11),
    ("V4.M4.EN.1", (45, 0), (40, 0), 11),
    ("V5.M5.EN.1", (55, 0), (50, 0), 11),
    ("V6.M6.EN.1", (65, 0), (60, 0), 11),
    ("V7.M7.EN.1", (75, 0), (70, 0), 11),
]

# Cuts listed with their four enclosures, at most this many per rule
DETAIL_LIMIT = 200


def flat_region(layout, top, layer_dt):
    """All shapes of one GDS layer under the top cell, flat."""
    index = layout.find_layer(layer_dt[0], layer_dt[1])
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


def side_enclosure(box, metal, side, limit):
    """Largest extension in dbu, up to limit, by which the metal covers the
    cut beyond one side; -1 when the cut itself is not covered."""
    if not kdb.Region(box).inside(metal).count():
        return -1
    best = 0
    for d in range(1, limit + 1):
        if side == "W":
            probe = kdb.Box(box.left - d, box.bottom, box.left, box.top)
        elif side == "E":
            probe = kdb.Box(box.right, box.bottom, box.right + d, box.top)
        elif side == "S":
            probe = kdb.Box(box.left, box.bottom - d, box.right, box.bottom)
        else:
            probe = kdb.Box(box.left, box.top, box.right, box.top + d)
        if not kdb.Region(probe).inside(metal).count():
            break
        best = d
    return best


def check_rule(layout, top, rule, via_dt, metal_dt, enc_nm, out):
    dbu = layout.dbu
    enc = int(round(enc_nm * 1e-3 / dbu))
    cuts = flat_region(layout, top, via_dt)
    cuts.merged_semantics = False
    metal = flat_region(layout, top, metal_dt)
    metal.merge()
    n_cuts = cuts.count()
    if n_cuts == 0:
        out.append(f"{rule:12s} cuts         0")
        return 0, [], []

    # Each cut grown on one pair of opposite sides; those not inside the
    # metal are shrunk back to their cut, so that a cut failing both pairs
    # is the overlap of the two sets.
    grown_x = cuts.sized(enc, 0, 2)
    grown_y = cuts.sized(0, enc, 2)
    grown_x.merged_semantics = False
    grown_y.merged_semantics = False
    bad_x = grown_x.not_inside(metal)
    bad_y = grown_y.not_inside(metal)
    bad_x.merged_semantics = False
    bad_y.merged_semantics = False
    bad_x = bad_x.sized(-enc, 0, 2)
    bad_y = bad_y.sized(0, -enc, 2)
    bad = bad_x & bad_y
    bad.merged_semantics = False
    boxes = sorted({p.bbox() for p in bad.each()},
                   key=lambda b: (b.left, b.bottom))
    out.append(f"{rule:12s} cuts {n_cuts:9d}  enclosure {enc_nm} nm  "
               f"violations {len(boxes)}")
    details = []
    for box in boxes[:DETAIL_LIMIT]:
        local = metal & kdb.Region(box.enlarged(4 * enc, 4 * enc))
        sides = {s: side_enclosure(box, local, s, enc) for s in "WESN"}
        details.append((rule, box, sides))
    return n_cuts, [(rule, b) for b in boxes], details


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds", help="GDS file to measure")
    parser.add_argument("--top", help="top cell (default: the single top cell)")
    parser.add_argument("--report", help="file for the list of violations")
    parser.add_argument("--rules", help="comma-separated rule names (default: all)")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as err:  # noqa: BLE001  a file that cannot be read fails
        print(f"via_enclosure: ERROR: cannot read {args.gds}: {err}")
        return 2
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"via_enclosure: ERROR: no cell {args.top} in {args.gds}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"via_enclosure: ERROR: {len(tops)} top cells in {args.gds}; give --top")
            return 2
        top = tops[0]

    rules = RULES
    if args.rules:
        wanted = set(args.rules.split(","))
        rules = [r for r in RULES if r[0] in wanted]
        if len(rules) != len(wanted):
            print(f"via_enclosure: ERROR: unknown rule in {args.rules}")
            return 2

    dbu = layout.dbu
    lines = [f"via_enclosure: {args.gds}, top cell {top.name}, whole die "
             f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um"]
    total_cuts = 0
    violations = []
    details = []
    for rule, via_dt, metal_dt, enc_nm in rules:
        result = check_rule(layout, top, rule, via_dt, metal_dt, enc_nm, lines)
        total_cuts += result[0]
        violations += result[1]
        details += result[2]
    limits = {rule: int(round(enc_nm * 1e-3 / dbu)) for rule, _, _, enc_nm in rules}
    for rule, box, sides in details:
        # a side is measured up to the rule's enclosure only
        enc = "  ".join(f"{s} none" if sides[s] < 0 else
                        f"{s} >={sides[s] * dbu * 1e3:.2f}" if sides[s] >= limits[rule] else
                        f"{s} {sides[s] * dbu * 1e3:.2f}"
                        for s in "WESN")
        lines.append(f"  {rule:12s} cut ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                     f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, enclosure in nm {enc}")
    if len(violations) > len(details):
        lines.append(f"  ... {len(violations) - len(details)} more not listed")

    if total_cuts == 0:
        lines.append("via_enclosure: ERROR: no via cut found; wrong file or layer map")
        status = 2
    elif violations:
        lines.append(f"via_enclosure: FAIL: {len(violations)} cuts below their enclosure")
        status = 1
    else:
        lines.append(f"via_enclosure: PASS: {total_cuts} cuts measured, none below its enclosure")
        status = 0
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
