import argparse
import json
import re
import sys
from collections import defaultdict

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")

# Every point but a plain block is an arm: an if or else (with or without its own lines), a case
# item or a side of ?:
BRANCH_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}


class Unreadable(Exception):
    pass


# DATA FILES
def read_points(path, design_files):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        raise Unreadable(f"{path}: first line is not '{HEADER}'")

    points = {}
    for number, text in enumerate(lines[1:], start=2):
        match = POINT.match(text)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {text[:80]!r}")
        fields = {}
        for part in match.group(1).split("\x01")[1:]:
            if "\x02" not in part:
                raise Unreadable(f"{path}:{number}: unparsed field {part[:40]!r}")
            name, value = part.split("\x02", 1)
            fields[name] = value
        missing = {"f", "l", "n", "t", "o", "page"} - fields.keys()
        if missing:
            raise Unreadable(f"{path}:{number}: point without {', '.join(sorted(missing))}")
        if fields["t"] not in ("line", "branch"):
            raise Unreadable(f"{path}:{number}: point of unknown type {fields['t']!r}")
        if fields["o"] != "block" and fields["o"] not in BRANCH_KINDS:
            raise Unreadable(f"{path}:{number}: point of unknown kind {fields['o']!r}")
        if fields["f"] not in design_files:
            continue

        # Parameter variants of a module are one module: their points add up
        module = fields["page"].split("/", 1)[-1].split("__", 1)[0]
        key = (fields["f"], int(fields["l"]), fields["n"], fields["t"], fields["o"], fields.get("S", ""))
        entry = points.setdefault(key, {"module": module, "count": 0})
        entry["count"] += int(match.group(2))
    if not points:
        raise Unreadable(f"{path}: no point in the design's files")
    return points


def merge(runs):
    total = {}
    for points in runs:
        for key, entry in points.items():
            total.setdefault(key, {"module": entry["module"], "count": 0})["count"] += entry["count"]
    return total


def source_lines(span):
    for part in filter(None, span.split(",")):
        first, _, last = part.partition("-")
        yield from range(int(first), int(last or first) + 1)


# EXCLUSIONS
# FILE:LINE KIND REASON, where KIND is block, a branch kind or * for every point of the line
def read_exclusions(path):
    exclusions = []
    for number, text in enumerate(open(path, encoding="utf-8").read().splitlines(), start=1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^(\S+):(\d+)\s+(\S+)\s+(\S.*)$", text)
        if not match:
            raise Unreadable(f"{path}:{number}: expected FILE:LINE KIND REASON")
        exclusions.append({"file": match.group(1), "line": int(match.group(2)), "kind": match.group(3),
                           "reason": match.group(4), "where": f"{path}:{number}", "matched": 0})
    return exclusions


def excluded(key, exclusions):
    file, line, _, _, kind, _ = key
    for exclusion in exclusions:
        if exclusion["file"] == file and exclusion["line"] == line and exclusion["kind"] in ("*", kind):
            exclusion["matched"] += 1
            return True
    return False


# FIGURES
def figures(points):
    modules = defaultdict(lambda: {"lines": {}, "branches": [0, 0]})
    for key, entry in points.items():
        kind, span = key[4], key[5]
        module = modules[entry["module"]]
        reached = entry["count"] > 0
        if kind in BRANCH_KINDS:
            module["branches"][0] += reached
            module["branches"][1] += 1

        # A line is reached when any point that spans it was, so a ?: with one arm never taken
        # is missed as a branch only
        for number in source_lines(span):
            module["lines"][number] = module["lines"].get(number, False) or reached
    return modules


def percent(hit, count):
    return 100.0 * hit / count if count else 100.0


def table(modules):
    rows, lines, branches = [], [0, 0], [0, 0]
    for name in sorted(modules):
        module = modules[name]
        line_hit = sum(module["lines"].values())
        line_count = len(module["lines"])
        branch_hit, branch_count = module["branches"]
        rows.append(f"{name:<24} {line_hit:>6}/{line_count:<6} {percent(line_hit, line_count):6.1f}%"
                    f" {branch_hit:>6}/{branch_count:<6} {percent(branch_hit, branch_count):6.1f}%")
        lines[0] += line_hit
        lines[1] += line_count
        branches[0] += branch_hit
        branches[1] += branch_count
    rows.append(f"{'total':<24} {lines[0]:>6}/{lines[1]:<6} {percent(*lines):6.1f}%"
                f" {branches[0]:>6}/{branches[1]:<6} {percent(*branches):6.1f}%")
    return rows, percent(*lines), percent(*branches)


def uncovered(points):
    rows = []
    for key in sorted(points, key=lambda k: (k[0], k[1], k[2], k[4])):
        file, line, _, _, kind, span = key
        if points[key]["count"] == 0:
            rows.append(f"{points[key]['module']:<24} {f'{file}:{line}':<36} {kind:<10} lines {span or '-'}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of the RTL against a minimum")
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--exclusions", help="FILE:LINE KIND REASON a line")
    parser.add_argument("--min", type=float, default=90.0, help="minimum percentage of lines and of branches")
    parser.add_argument("--report", required=True)
    parser.add_argument("--uncovered", help="list of the points that no run reached")
    parser.add_argument("data", nargs="+", help="coverage data of each run")
    args = parser.parse_args()

    report = []
    try:
        design_files = set(json.load(open(args.design, encoding="utf-8"))["files"])
        runs = [read_points(path, design_files) for path in args.data]
        exclusions = read_exclusions(args.exclusions) if args.exclusions else []
    except (Unreadable, OSError, KeyError, ValueError) as error:
        report.append(f"ERROR {error}")
        report.append("FAIL coverage could not be measured")
        open(args.report, "w").write("\n".join(report) + "\n")
        print("\n".join(report))
        return 1

    points = merge(runs)
    kept = {key: entry for key, entry in points.items() if not excluded(key, exclusions)}
    unmatched = [e for e in exclusions if not e["matched"]]

    header = f"{'module':<24} {'lines':>13} {'':7} {'branches':>13}"
    rows_all, lines_all, branches_all = table(figures(points))
    rows, lines, branches = table(figures(kept))
    report += [f"runs {len(runs)}, points {len(points)}, excluded {len(points) - len(kept)}",
               "Lines are the source lines of procedures that hold a point. Branches are the arms of if",
               "and ?: and the case items. A module's instances and parameter sets count as one.", ""]
    report += ["WITH EXCLUSIONS", header] + rows + [""]
    report += ["WITHOUT EXCLUSIONS", header] + rows_all + [""]
    for exclusion in exclusions:
        count = exclusion["matched"]
        report.append(f"excluded {exclusion['file']}:{exclusion['line']} {exclusion['kind']}"
                      f" ({count} point{'' if count == 1 else 's'}): {exclusion['reason']}")
    for exclusion in unmatched:
        report.append(f"ERROR {exclusion['where']}: exclusion matches no point")

    passed = lines >= args.min and branches >= args.min and not unmatched
    report.append(f"{'PASS' if passed else 'FAIL'} lines {lines:.1f}%, branches {branches:.1f}%"
                  f" (without exclusions {lines_all:.1f}%, {branches_all:.1f}%), minimum {args.min:g}% each")

    open(args.report, "w").write("\n".join(report) + "\n")
    if args.uncovered:
        open(args.uncovered, "w").write("\n".join(uncovered(kept)) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
