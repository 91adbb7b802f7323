import argparse
import json
import statistics
import sys
from pathlib import Path

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = [("slow", "max"), ("slow", "min"), ("fast", "max"), ("fast", "min")]
CHECK_NAMES = {("slow", "max"): "slow setup", ("slow", "min"): "slow hold",
               ("fast", "max"): "fast setup", ("fast", "min"): "fast hold"}
GROUPS = ["input", "output", "scan", "internal"]


def group_of(endpoint, startpoint):
    if "/" not in startpoint:
        return "input"
    if "/" not in endpoint:
        return "output"
    if endpoint.endswith(("/SI", "/SE")):
        return "scan"
    return "internal"


def add(table, corner, side, slack_ps, endpoint, startpoint):
    key = (corner, side, endpoint.replace("\\", ""))
    if key not in table or slack_ps < table[key][0]:
        table[key] = (slack_ps, startpoint.replace("\\", ""))


def read_step(folder):
    files = [folder / "endpoints.tsv"] if (folder / "endpoints.tsv").exists() else sorted(folder.glob("*/endpoints.tsv"))
    if not files:
        sys.exit(f"no endpoints in {folder}")
    table = {}
    for path in files:
        for line in path.read_text().splitlines():
            corner, side, slack, endpoint, startpoint = line.split("\t")
            add(table, corner, side, float(slack), endpoint, startpoint)
    return table


def read_signoff(folder, mode):
    table = {}
    for corner, name in SIGNOFF_CORNERS.items():
        path = folder / "timing" / mode / name / "sta.tsv"
        if not path.exists():
            sys.exit(f"no sign-off timing in {path}")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            side, slack, endpoint, startpoint = fields[1], fields[4], fields[5], fields[6]
            add(table, corner, side, float(slack) * 1000.0, endpoint, startpoint)
    return table


def worst(table, corner, side, group=None):
    found = None
    for (key_corner, key_side, endpoint), (slack, startpoint) in table.items():
        if key_corner != corner or key_side != side:
            continue
        if group and group_of(endpoint, startpoint) != group:
            continue
        if found is None or slack < found[0]:
            found = (slack, endpoint, startpoint)
    return found


def shifts(before, after, corner, side):
    moved = [after[key][0] - before[key][0] for key in before if key in after and key[:2] == (corner, side)]
    return moved


def text(value):
    return "-" if value is None else f"{value[0]:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--steps", required=True, nargs="+")
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--near-setup", type=float, default=60.0)
    parser.add_argument("--near-hold", type=float, default=30.0)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    steps = {step: read_step(args.folder / step) for step in args.steps}
    steps["signoff"] = read_signoff(args.signoff, args.mode)
    report = json.loads((args.signoff / "report.json").read_text())
    lines = [f"Correlation of {args.level}: flow's final timing against sign-off's ({args.mode})", ""]

    # WORST SLACK OF EACH STEP
    lines.append(f"{'step':<12}" + "".join(f"{CHECK_NAMES[check]:>12}" for check in CHECKS))
    previous = None
    for step, table in steps.items():
        lines.append(f"{step:<12}" + "".join(f"{text(worst(table, *check)):>12}" for check in CHECKS))
        if previous is not None:
            moved = []
            for check in CHECKS:
                delta = shifts(steps[previous], table, *check)
                moved.append(f"{statistics.median(delta):+.1f}/{min(delta):+.1f}" if delta else "-")
            lines.append(f"{'  moved':<12}" + "".join(f"{entry:>12}" for entry in moved))
        previous = step
    figures = report.get("figures", {})
    lines.append("")
    lines.append("Moved: median and most negative change of each endpoint's slack against the step above, ps.")
    lines.append("Sign-off's own figures: " + ", ".join(
        f"{name} {figures[key] * 1000:+.1f}" for name, key in [
            ("setup SS", f"setup_slack_{args.mode}_SS_ns"), ("hold SS", f"hold_slack_{args.mode}_SS_ns"),
            ("setup FF", f"setup_slack_{args.mode}_FF_ns"), ("hold FF", f"hold_slack_{args.mode}_FF_ns")]
        if key in figures))
    lines.append("")

    # WORST SLACK BY KIND OF PATH
    for check in [("slow", "max"), ("fast", "min")]:
        lines.append(f"{CHECK_NAMES[check]} by kind of path")
        lines.append(f"{'step':<12}" + "".join(f"{group:>10}" for group in GROUPS))
        for step, table in steps.items():
            lines.append(f"{step:<12}" + "".join(f"{text(worst(table, *check, group)):>10}" for group in GROUPS))
        lines.append("")

    # EACH STEP AT THE ENDPOINTS THAT REPAIR WORKS ON
    # Endpoints within a band of the flow's own slack, where the margins act; an endpoint must be
    # timed by every step to count.
    first = args.steps[0]
    names = list(steps)
    for check, band in [(("slow", "max"), args.near_setup), (("fast", "min"), args.near_hold)]:
        keys = [key for key, (slack, _) in steps[first].items()
                if key[:2] == check and slack < band and all(key in table for table in steps.values())]
        lines.append(f"{CHECK_NAMES[check]} at the {len(keys)} endpoints under {band:.0f} ps in the flow: "
                     "change of each step, least/median/most, ps")
        for before, after in list(zip(names, names[1:])) + [(first, "signoff")]:
            delta = [steps[after][key][0] - steps[before][key][0] for key in keys]
            if delta:
                label = "total" if before == first and after == "signoff" else after
                lines.append(f"  {label:<12}{min(delta):+7.1f} {statistics.median(delta):+7.1f} {max(delta):+7.1f}")
        lines.append("")

    # LAST STEP AGAINST SIGN-OFF
    last = args.steps[-1]
    lines.append(f"Step {last} against sign-off, endpoint by endpoint")
    for check in CHECKS:
        delta = shifts(steps[last], steps["signoff"], *check)
        if not delta:
            continue
        lines.append(f"  {CHECK_NAMES[check]:<11} {len(delta):6d} endpoints, sign-off {min(delta):+.1f} to {max(delta):+.1f} ps "
                     f"from the step, {sum(abs(value) > 0.5 for value in delta)} apart by over 0.5 ps")
    lines.append("")
    for check in [("slow", "max"), ("fast", "min")]:
        lines.append(f"Worst {CHECK_NAMES[check]} endpoints, by step: " + " ".join(names))
        ranked = sorted((slack, key) for key, (slack, _) in steps["signoff"].items() if key[:2] == check)[:5]
        ranked += sorted((slack, key) for key, (slack, _) in steps[first].items() if key[:2] == check)[:5]
        seen = set()
        for _, key in ranked:
            if key in seen:
                continue
            seen.add(key)
            values = [steps[step].get(key, (None,))[0] for step in steps]
            lines.append(f"  {key[2]:<44}" + "".join("       -" if value is None else f"{value:+8.1f}" for value in values))
        lines.append("")

    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
