"""Metal gaps: every gap between metal shapes of a level's GDS, over the whole layout.

Sign-off's drc reads some windows of a large die, and the flow's deck drops a spacing marker wherever
a short edge (36 nm or less on M1 to M3) touches it, so a wire end that stops short of another shape is
not measured there. This check reads every shape of every cell, placed as the layout places it,
drawing and pin datatypes together, and measures every gap whatever the lengths of its edges:

* least spacing: no two shapes of a layer closer than the least spacing that any rule of the kit's
  design rule manual allows on that layer (M1 to M3 18 nm, M4 and M5 24 nm, M6 and M7 32 nm, M8 and M9
  40 nm), Euclidean, so corners count too;
* corners: on M1 to M3, no two corners closer than the manual's corner-to-corner spacing, 20 nm, where
  the edges do not face each other;
* short edges: on M1 to M3, each pair of facing edges against the manual's spacing for the lengths of
  its two edges (18 nm when both are over 36 nm, 25 nm when one is 36 nm or less, 27 nm when both are
  24 to 36 nm, 31 nm when one is under 24 nm and the other 36 nm or less).

Least spacing and corners fail the check. The short-edge gaps fail too, unless the pending list
holds the level's row (--key) with their count, "(short-edge gaps: N)": they then stay open while
there are no more than N, and fail above it. The kit's routing rules let the router leave 18 nm
beside an edge of 25 to 36 nm, where the manual asks 25 nm (see the checks' README).

    metal_gaps.py run --gds FINAL.gds --report R.rpt [--threads N] [--pending FILE --key KEY]
    metal_gaps.py plant --case NAME --output CASE.gds

Exit 0 when nothing fails, 1 on a gap, 2 when the layout cannot be read.
"""

import argparse
import re
import sys

import klayout.db as db

# Layer: GDS number, least spacing of any rule (nm)
METALS = {
    "M1": (19, 18), "M2": (20, 18), "M3": (30, 18),
    "M4": (40, 24), "M5": (50, 24),
    "M6": (60, 32), "M7": (70, 32),
    "M8": (80, 40), "M9": (90, 40),
}
DATATYPES = (0, 251)          # drawing and pin shapes, as the platform's layer map streams them
CORNER_LAYERS = ("M1", "M2", "M3")
CORNER_NM = 20
SHORT_NM = 36                 # an edge of this length or less is short on M1 to M3
PLACES = 20                   # places printed for each item


def short_edge_rule(first_nm, second_nm):
    """The manual's spacing (nm) and rule name for two facing edges of these lengths on M1 to M3."""
    low, high = sorted((first_nm, second_nm))
    if low > SHORT_NM:
        return 18, "S.1"
    if high > SHORT_NM:
        return 25, "S.2"
    if low >= 24:
        return 27, "S.3"
    if high >= 24:
        return 31, "S.5"
    return 31, "S.4"


def layer_region(layout, top, number, store):
    region = None
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        part = db.Region(top.begin_shapes_rec(index), store)
        region = part if region is None else region + part
    if region is not None:
        region.merge()
    return region


def distinct(found):
    """One entry a place: a check may give a pair once from each of its two edges."""
    seen = {}
    for gap, where, first, second in found:
        key = (round(gap, 1), where)
        if key not in seen:
            seen[key] = (gap, where) + tuple(sorted((first, second)))
    return list(seen.values())


def place(pair, dbu):
    box = pair.bbox().to_dtype(dbu)
    return "(%.3f, %.3f) um" % (box.center().x, box.center().y)


def measure(path, threads, short_fails):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(layout.top_cells())))
    top = layout.top_cell()
    dbu = layout.dbu
    to_dbu = lambda nm: int(round(nm / 1000.0 / dbu))
    to_nm = lambda value: value * dbu * 1000.0
    store = db.DeepShapeStore()
    store.threads = threads

    items, lines = [], []
    drawn = 0
    for name, (number, least) in METALS.items():
        region = layer_region(layout, top, number, store)
        if region is None or region.is_empty():
            lines.append("none  %-3s no shapes" % name)
            continue
        drawn += 1
        gaps = region.space_check(to_dbu(least), False, db.Metrics.Euclidian)
        found = [(to_nm(pair.distance()), place(pair, dbu), to_nm(pair.first.length()), to_nm(pair.second.length()))
                 for pair in gaps.each()]
        items.append(("%s least spacing %d nm" % (name, least), distinct(found), True))
        if name in CORNER_LAYERS:
            corners = region.space_check(to_dbu(CORNER_NM), False, db.Metrics.Euclidian, None, None, 1)
            found = [(to_nm(pair.distance()), place(pair, dbu), to_nm(pair.first.length()), to_nm(pair.second.length()))
                     for pair in corners.each()]
            items.append(("%s corner to corner %d nm" % (name, CORNER_NM), distinct(found), True))
            facing = region.space_check(to_dbu(31), True, db.Metrics.Projection)
            by_rule = {}
            for pair in facing.each():
                first, second, gap = to_nm(pair.first.length()), to_nm(pair.second.length()), to_nm(pair.distance())
                need, rule = short_edge_rule(first, second)
                if rule != "S.1" and gap < need - 1e-6:
                    by_rule.setdefault((rule, need), []).append((gap, place(pair, dbu), first, second))
            for rule, need in (("S.2", 25), ("S.3", 27), ("S.4", 31), ("S.5", 31)):
                items.append(("%s short edges %s %d nm" % (name, rule, need), distinct(by_rule.get((rule, need), [])),
                              short_fails))
    if drawn == 0:
        raise RuntimeError("%s has no metal on any layer" % path)
    return top.name, items, lines


LISTED = re.compile(r"\(short-edge gaps: (\d+)\)")


def listed_short_edges(path, key):
    """The count that the pending list's row KEY allows, or None without a row."""
    with open(path) as stream:
        rows = [line for line in stream if line.split()[:1] == [key]]
    if not rows:
        return None
    if len(rows) > 1:
        raise RuntimeError("%s has %d rows %s" % (path, len(rows), key))
    found = LISTED.findall(rows[0])
    if len(found) != 1:
        raise RuntimeError("the row %s of %s gives no count in the form (short-edge gaps: N)" % (key, path))
    return int(found[0])


def run(args):
    try:
        allowed = listed_short_edges(args.pending, args.key) if args.pending else None
        top, items, lines = measure(args.gds, args.threads, allowed is None)
    except Exception as error:  # a layout or a list that cannot be read fails the check
        with open(args.report, "w") as report:
            report.write("metal gaps: %s\nERROR: %s\n" % (args.gds, error))
        print("metal gaps: ERROR: %s" % error)
        return 2
    misses = 0
    out = ["metal gaps: %s, top cell %s, every shape of every cell on datatypes %s, whole layout"
           % (args.gds, top, "/".join(str(d) for d in DATATYPES))]
    out += lines
    if allowed is not None:
        short = sum(len(found) for name, found, fails in items if " short edges " in name)
        within = short <= allowed
        out.append("%-5s %-34s %d short-edge gaps, %d listed in %s (%s)"
                   % ("open" if within else "MISS", "short edges listed", short, allowed, args.pending, args.key))
        misses += 0 if within else 1
    for name, found, fails in items:
        worst = min(found)[0] if found else None
        if not found:
            status = "pass"
        elif fails:
            status = "MISS"
            misses += 1
        else:
            status = "open"
        figure = "%d gaps" % len(found) + (", least %.1f nm" % worst if found else "")
        out.append("%-5s %-34s %s" % (status, name, figure))
        for gap, where, first, second in sorted(found)[:PLACES]:
            out.append("        %.1f nm at %s, edges %.1f and %.1f nm" % (gap, where, first, second))
        if len(found) > PLACES:
            out.append("        and %d more" % (len(found) - PLACES))
    out.append("PASS" if misses == 0 else "FAIL: %d items" % misses)
    with open(args.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if misses == 0 else 1


# PLANTED CASES
# Small layouts with the faults that the check must find, each as the top and a placed child cell, the
# way a partition's shapes meet the top's wires. Each case's gap sits between the two cells.
def plant(args):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case_top")
    child = layout.create_cell("case_part")
    box = lambda cell, layer, x0, y0, x1, y1: cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))
    m3, m5 = 30, 50

    def pin(cell, number, x0, y0, x1, y1):
        cell.shapes(layout.layer(number, 251)).insert(db.DBox(x0, y0, x1, y1))

    # The child is placed mirrored about the y axis at x = 1, as the top places a partition FN.
    mirror = db.DCplxTrans(1.0, 180.0, True, 1.0, 0.0)
    # A power via pad of the child reaching below its outline: 90 x 34 nm, 17 nm below y = 0.5
    box(child, m3, 0.2, 0.483, 0.29, 0.517)
    box(child, m3, 0.4, 0.5, 0.418, 1.0)           # a wire of the child, far from everything
    case = args.case
    if case == "tip_to_pad":                       # the top's wire end 16 nm below the pad: least spacing
        box(top, m3, 0.755, 0.3, 0.773, 0.467)
    elif case == "tip_clear":                      # the same wire end 18 nm below: passes least spacing
        box(top, m3, 0.755, 0.3, 0.773, 0.465)
    elif case == "corner":                         # a wire end 13 nm left and 14 nm below the pad's corner
        box(top, m3, 0.679, 0.3, 0.697, 0.469)
    elif case == "pin":                            # a pin shape of the top 16 nm beside the pad
        pin(top, m3, 0.64, 0.46, 0.694, 0.52)
    elif case == "notch":                          # one polygon of the top with a 16 nm notch
        top.shapes(layout.layer(m3, 0)).insert(db.DPolygon([
            db.DPoint(2.0, 2.0), db.DPoint(2.1, 2.0), db.DPoint(2.1, 2.2), db.DPoint(2.066, 2.2),
            db.DPoint(2.066, 2.05), db.DPoint(2.05, 2.05), db.DPoint(2.05, 2.2), db.DPoint(2.0, 2.2)]))
    elif case == "m5":                             # two M5 wires 23 nm apart
        box(top, m5, 3.0, 3.0, 3.024, 4.0)
        box(child, m5, 1 - 3.071, 3.0, 1 - 3.047, 4.0)
    elif case == "short_side":                     # a 30 nm piece 21 nm beside a long wire: S.2 only
        box(top, m3, 5.0, 5.0, 5.018, 6.0)
        box(top, m3, 5.039, 5.4, 5.129, 5.430)
    else:
        raise SystemExit("metal_gaps.py: no case %s" % case)
    top.insert(db.DCellInstArray(child.cell_index(), mirror))
    layout.write(args.output)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("run")
    checking.add_argument("--gds", required=True)
    checking.add_argument("--report", required=True)
    checking.add_argument("--threads", type=int, default=4)
    checking.add_argument("--pending", help="pending list whose row --key keeps the short-edge gaps open")
    checking.add_argument("--key")
    planting = commands.add_parser("plant")
    planting.add_argument("--case", required=True)
    planting.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "run" and bool(args.pending) != bool(args.key):
        parser.error("--pending and --key go together")
    return run(args) if args.command == "run" else plant(args)


if __name__ == "__main__":
    sys.exit(main())
