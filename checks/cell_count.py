import argparse
import re
import sys

# PLAN
# Own cells of each level and the block's total, with every partition counted as often as the top
# places it
PLANNED = {"erc_bank": 22000, "erc_seq": 18000, "ozieri_erc": 11000}
PLANNED_TOTAL = 117000

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_COUNTED = ("FILLER", "DECAP")
PLACED = {"PLACED", "FIXED", "COVER"}


def read_components(path):
    components, statement, inside = [], [], False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return components
            if not inside:
                continue
            statement += words
            if statement[-1].endswith(";"):
                status = next((word for word in statement if word in PLACED), None)
                components.append((statement[1], statement[2], status))
                statement = []
    raise ValueError(f"{path} has no complete COMPONENTS section")


def count(path):
    tally = {"cells": 0, "taps": 0, "fill": 0, "macros": {}, "unplaced": 0}
    for _, master, status in read_components(path):
        if status is None:
            tally["unplaced"] += 1
        elif not STANDARD_CELL.search(master):
            tally["macros"][master] = tally["macros"].get(master, 0) + 1
        elif master.startswith(NOT_COUNTED):
            tally["fill"] += 1
        else:
            tally["cells"] += 1
            if master.startswith("TAPCELL"):
                tally["taps"] += 1
    return tally


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layouts", action="append", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layouts = dict(item.split("=", 1) for item in args.layouts)
    tallies = {level: count(path) for level, path in layouts.items()}
    placed = {args.top: 1}
    for master, number in tallies[args.top]["macros"].items():
        if master in layouts:
            placed[master] = number

    lines = ["Placed standard cells of the final layouts, taps included, fill and decap cells left out", ""]
    header = f"{'level':<12} {'placed':>6} {'cells':>8} {'taps':>6} {'left out':>8} {'plan':>8} {'vs plan':>8}  macros"
    lines += [header, "-" * len(header)]
    total, memories = 0, 0
    for level, tally in tallies.items():
        number = placed.get(level, 0)
        total += number * tally["cells"]
        memories += number * sum(n for m, n in tally["macros"].items() if m not in layouts)
        plan = PLANNED.get(level)
        against = f"{100 * (tally['cells'] / plan - 1):+.1f}%" if plan else ""
        macros = ", ".join(f"{n} {m}" for m, n in sorted(tally["macros"].items())) or "none"
        lines.append(f"{level:<12} {number:>6} {tally['cells']:>8,} {tally['taps']:>6,} {tally['fill']:>8,} "
                     f"{plan or 0:>8,} {against:>8}  {macros}")
    lines += ["", f"block total {total:,} cells against the planned {PLANNED_TOTAL:,} ({100 * (total / PLANNED_TOTAL - 1):+.1f}%), {memories} SRAMs", ""]
    for level, path in layouts.items():
        lines.append(f"{level}: {path}")

    faults = [f"{level} has {t['unplaced']} unplaced components" for level, t in tallies.items() if t["unplaced"]]
    faults += [f"the top places no {level}" for level in layouts if level not in placed]
    lines += faults
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


try:
    main()
except SystemExit:
    raise
except BaseException as error:
    print(f"cell count did not run: {error}")
    sys.exit(2)
