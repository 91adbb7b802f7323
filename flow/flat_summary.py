import argparse
import re
import sys
from pathlib import Path

REQUIRED = ["mode", "corner", "top_stage", "setup_wns", "setup_tns", "setup_violations", "hold_wns",
            "hold_tns", "hold_violations", "crossing_setup_wns", "crossing_hold_wns", "unread_nets"]

# A Liberty-only link and the partitions linked again on their own give the first two. Nets without
# parasitics (the third) are counted against the limit instead. Any other warning fails the run.
EXPECTED_WARNINGS = {"LPN-0068", "ORD-2100", "STA-3366"}

LEVEL_LINE = re.compile(r"^(slow|fast)\s+setup wns\s+(\S+)\s+tns\s+(\S+)\s+hold wns\s+(\S+)")


def session_faults(name, exit_file, log_file):
    if not exit_file.exists() or not log_file.exists():
        return [f"{name}: the session left no exit status or log"]
    faults = []
    status = exit_file.read_text().strip()
    log = log_file.read_text(errors="replace").splitlines()
    if status != "0":
        reason = [line for line in log if line.startswith(("FAIL:", "[ERROR", "Error"))]
        faults.append(f"{name}: session ended with exit {status}" + (f" ({reason[-1].strip()})" if reason else ""))
    for line in log:
        if line.startswith("[ERROR"):
            faults.append(f"{name}: {line.strip()}")
        match = re.match(r"^\[WARNING (\S+)\]", line)
        if match and match.group(1) not in EXPECTED_WARNINGS:
            faults.append(f"{name}: {line.strip()}")
    return faults


def read_session(folder, mode, corner, stage, max_unread):
    name = f"{mode}_{corner}"
    exit_file = folder / f"{name}.exit"
    log_file = folder / f"{name}.log"
    report_file = folder / f"{name}.rpt"
    if not exit_file.exists() or not log_file.exists():
        return None, [f"{name}: the session left no exit status or log"]
    faults = session_faults(name, exit_file, log_file)
    if not report_file.exists():
        faults.append(f"{name}: no report")
        return None, faults

    text = report_file.read_text()
    block = re.search(r"^FIGURES\n(.*?)^END$", text, re.S | re.M)
    if not block:
        faults.append(f"{name}: the report has no FIGURES section")
        return None, faults
    figures = {}
    for line in block.group(1).splitlines():
        parts = line.split()
        if len(parts) != 2:
            faults.append(f"{name}: unparsed figure line '{line}'")
            continue
        figures[parts[0]] = parts[1]
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        faults.append(f"{name}: figures missing: {' '.join(missing)}")
        return None, faults
    if (figures["mode"], figures["corner"], figures["top_stage"]) != (mode, corner, stage):
        faults.append(f"{name}: the report is for {figures['mode']} {figures['corner']} at {figures['top_stage']}")
    if int(figures["unread_nets"]) > max_unread:
        faults.append(f"{name}: {figures['unread_nets']} nets unread or without parasitics (limit {max_unread})")
    for check in ("setup", "hold"):
        if float(figures[f"{check}_wns"]) < 0:
            faults.append(f"{name}: {check} missed, worst {figures[f'{check}_wns']} ps, "
                          f"{figures[f'{check}_violations']} endpoints")

    sections = {}
    for check in ("setup", "hold"):
        found = re.search(rf"^WORST {check} PATHS ACROSS A BOUNDARY \(ps\)\n(.*?)\n\n", text, re.S | re.M)
        sections[check] = found.group(1).splitlines() if found else []
    found = re.search(r"^WORST PATHS ACROSS EACH PARTITION BOUNDARY \(ps\)\n(.*?)\n\n", text, re.S | re.M)
    sections["instances"] = found.group(1).splitlines() if found else []
    return {"figures": figures, "sections": sections}, faults


# LINK INPUT HOLD BY ENDPOINT
def read_link_hold(path, title, fields):
    """Endpoint rows of a link hold listing, which must open with TITLE and close with its END count.
    Flat listings also name each instance on a line of its own."""
    if not path.exists():
        return None, None, [f"missing report {path}"]
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0] != title:
        return None, None, [f"{path}: first line is not '{title}'"]
    instances = {}
    rows = []
    faults = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if end is not None:
            faults.append(f"{path}:{number}: line after END")
        elif (match := re.fullmatch(r"END (\d+) endpoints", line)):
            end = int(match.group(1))
        elif words and words[0] == "instance" and len(words) == 4 and words[3].isdigit():
            instances[words[1]] = words[2]
        elif len(words) == fields and re.fullmatch(r"-?\d+\.\d", words[-2]):
            rows.append(words)
        else:
            faults.append(f"{path}:{number}: unparsed line '{line}'")
    if end is None:
        faults.append(f"{path}: truncated, no END line after {len(rows)} endpoints")
    elif end != len(rows):
        faults.append(f"{path}: END counts {end} endpoints, the listing has {len(rows)}")
    return instances, rows, faults


def link_hold(folder, mode, corner, partitions):
    """Flat and alone hold slack of each endpoint inside each partition instance, by instance."""
    faults = []
    flat_path = folder / f"{mode}_{corner}.link_hold"
    instances, flat_rows, found = read_link_hold(flat_path, f"link input hold flat, mode {mode}, corner {corner}", 4)
    faults += found
    alone = {}
    for part in partitions:
        base = folder / "alone" / part / f"{mode}_{corner}"
        found = session_faults(f"{part} alone {mode}_{corner}", base.with_suffix(".exit"), base.with_suffix(".log"))
        _, rows, more = read_link_hold(base.with_suffix(".link_hold"),
                                       f"link input hold of {part} alone, mode {mode}, corner {corner}", 3)
        faults += found + more
        if found or more:
            continue
        if not rows:
            faults.append(f"{part} alone {mode}_{corner}: no endpoint reached from a link input")
        alone[part] = {endpoint: float(slack) for endpoint, slack, _ in rows}
    if instances is None:
        return None, faults

    for part in partitions:
        if part not in instances.values():
            faults.append(f"{flat_path}: no instance of {part}")
    joined = {}
    for inst, part in instances.items():
        flat = {endpoint: float(slack) for name, endpoint, slack, _ in flat_rows if name == inst}
        if part not in alone:
            joined[inst] = {"partition": part, "rows": [], "alone_only": 0, "flat_only": 0}
            continue
        own = alone[part]
        rows = sorted(((own[endpoint] - slack, endpoint, slack, own[endpoint]) for endpoint, slack in flat.items()
                       if endpoint in own), key=lambda row: (-row[0], row[1]))
        flat_only = sorted(set(flat) - set(own))
        if not flat:
            faults.append(f"{mode}_{corner} {inst}: no endpoint reached from a link input flat")
        elif own and not rows:
            faults.append(f"{mode}_{corner} {inst}: no endpoint matches {part} alone")
        if own and flat_only:
            faults.append(f"{mode}_{corner} {inst}: {len(flat_only)} endpoints reached from a link input flat are "
                          f"not timed from one in {part} alone, first {flat_only[0]}")
        joined[inst] = {"partition": part, "rows": rows, "alone_only": len(set(own) - set(flat)),
                        "flat_only": len(flat_only)}
    return joined, faults


def link_hold_lines(mode, corner, joined):
    """One table row per instance, then a line for the whole mode and every endpoint where the partition
    alone is more optimistic."""
    table = []
    for inst, entry in joined.items():
        rows = entry["rows"]
        if not rows:
            table.append(f"{mode:6} {corner:6} {inst:8} {entry['partition']:9} {0:9d} no endpoint joined")
            continue
        optimistic = sum(1 for row in rows if row[0] > 0)
        worst_flat = min(rows, key=lambda row: row[2])
        table.append(f"{mode:6} {corner:6} {inst:8} {entry['partition']:9} {len(rows):9d} {entry['alone_only']:10d} "
                     f"{optimistic:10d} {rows[0][0]:7.1f} {rows[0][1]:32} {worst_flat[2]:7.1f} {worst_flat[1]}")
    everything = [(inst, row) for inst, entry in joined.items() for row in entry["rows"]]
    if not everything:
        return table, [f"{mode} {corner}: no endpoint joined"]
    optimistic = [(inst, row) for inst, row in everything if row[0] > 0]
    worst = max(everything, key=lambda item: item[1][0])
    worst_flat = min(everything, key=lambda item: item[1][2])
    lines = [f"{mode} {corner}: {len(everything)} endpoints, {len(optimistic)} more optimistic alone, "
             f"worst alone - flat {worst[1][0]:.1f} at {worst[0]}/{worst[1][1]}, "
             f"worst flat {worst_flat[1][2]:.1f} at {worst_flat[0]}/{worst_flat[1][1]}"]
    for inst, (difference, endpoint, flat, alone) in optimistic:
        lines.append(f"  {inst:8} {endpoint:40} flat {flat:7.1f}  alone {alone:7.1f}  alone - flat {difference:7.1f}")
    return table, lines


def level_figures(path):
    rows = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            match = LEVEL_LINE.match(line)
            if match:
                rows[match.group(1)] = (match.group(2), match.group(4))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--max-unread", type=int, required=True)
    parser.add_argument("--partition-report", nargs=2, action="append", default=[], metavar=("NAME", "FILE"))
    parser.add_argument("--top-report")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--link-hold-corners", nargs="*", default=[])
    parser.add_argument("--link-hold-output", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    sessions = {}
    faults = []
    for mode in args.modes:
        for corner in args.corners:
            session, found = read_session(folder, mode, corner, args.stage, args.max_unread)
            faults += found
            if session:
                sessions[(mode, corner)] = session

    out = []
    out.append(f"Flat timing of ozieri_erc: top from stage {args.stage}, partitions from their final netlists and SPEF")
    out.append(f"Limit on nets unread or without parasitics: {args.max_unread} a session")
    out.append("")
    out.append("SLACK (ps)")
    out.append(f"{'mode':6} {'corner':6} {'setup wns':>10} {'tns':>8} {'viol':>5} {'hold wns':>9} {'tns':>8} "
               f"{'viol':>5} {'cross setup':>12} {'cross hold':>11} {'unread':>7}")
    for mode in args.modes:
        for corner in args.corners:
            session = sessions.get((mode, corner))
            if not session:
                out.append(f"{mode:6} {corner:6} no figures")
                continue
            f = session["figures"]
            out.append(f"{mode:6} {corner:6} {f['setup_wns']:>10} {f['setup_tns']:>8} {f['setup_violations']:>5} "
                       f"{f['hold_wns']:>9} {f['hold_tns']:>8} {f['hold_violations']:>5} "
                       f"{f['crossing_setup_wns']:>12} {f['crossing_hold_wns']:>11} {f['unread_nets']:>7}")
    out.append("")

    out.append("WORST PATHS ACROSS A PARTITION BOUNDARY (ps)")
    for (mode, corner), session in sessions.items():
        for check in ("setup", "hold"):
            lines = session["sections"][check][:3]
            out.append(f"{mode} {corner} {check}")
            out += [f"  {line.strip()}" for line in lines] or ["  none"]
    out.append("")

    out.append("INSIDE THE PARTITIONS, REGISTER TO REGISTER (ps): flat against the partition alone")
    out.append(f"{'mode':6} {'corner':6} {'partition':9} {'check':5} {'flat worst':>11} {'alone':>8} {'flat - alone':>13}")
    for (mode, corner), session in sessions.items():
        f = session["figures"]
        for part in ("erc_bank", "erc_seq"):
            prefix = "u_bank" if part == "erc_bank" else "u_seq"
            for check in ("setup", "hold"):
                flat = [float(value) for key, value in f.items()
                        if key.startswith(f"inside_{prefix}") and key.endswith(f"_{check}") and value != "none"]
                alone = f.get(f"alone_{part}_inside_{check}")
                if not flat or alone in (None, "none"):
                    continue
                out.append(f"{mode:6} {corner:6} {part:9} {check:5} {min(flat):11.1f} {float(alone):8.1f} "
                           f"{min(flat) - float(alone):13.1f}")
    out.append("")

    out.append("LINK INPUT HOLD BY ENDPOINT (ps): flat against the partition alone")
    out.append("Hold slack of each register pin inside an instance on paths from its link inputs, flat and in the")
    out.append("partition alone with its own SDC. An endpoint timed alone only has a constant input flat.")
    out.append(f"{'mode':6} {'corner':6} {'instance':8} {'partition':9} {'endpoints':>9} {'alone only':>10} "
               f"{'optimistic':>10} {'worst alone - flat':40} {'worst flat'}")
    totals = []
    detail = ["Link input hold by endpoint, worst alone - flat first (ps)",
              f"  {'endpoint':40} {'flat':>7} {'alone':>7} {'alone - flat':>12}"]
    for mode in args.modes:
        for corner in args.link_hold_corners:
            joined, found = link_hold(folder, mode, corner, args.partitions)
            faults += found
            if joined is None:
                out.append(f"{mode:6} {corner:6} not joined")
                continue
            table, lines = link_hold_lines(mode, corner, joined)
            out += table
            totals += lines
            for inst, entry in joined.items():
                detail.append(f"{mode} {corner} {inst} ({entry['partition']})")
                detail += [f"  {endpoint:40} {flat:7.1f} {alone:7.1f} {difference:12.1f}"
                           for difference, endpoint, flat, alone in entry["rows"]]
    if not args.link_hold_corners:
        totals.append("not compared: the run times none of the link hold corners")
    out += [""] + totals + [""]
    Path(args.link_hold_output).write_text("\n".join(detail) + "\n")

    out.append("AGAINST EACH LEVEL'S OWN TIMING (ps)")
    out.append("The levels' own reports are of the layout flow's constraints (scan controls free); the top's")
    out.append("times the partitions by their abstract views.")
    out.append(f"{'level':11} {'source':46} {'corner':6} {'setup':>8} {'hold':>8}")
    for name, path in args.partition_report + ([["ozieri_erc", args.top_report]] if args.top_report else []):
        rows = level_figures(path)
        if not rows:
            out.append(f"{name:11} {path:46} not available")
        for corner, (setup, hold) in rows.items():
            out.append(f"{name:11} {path:46} {corner:6} {setup:>8} {hold:>8}")
    for corner in args.corners:
        worst = [sessions[(mode, corner)]["figures"] for mode in args.modes if (mode, corner) in sessions]
        if worst:
            setup = min(float(f["setup_wns"]) for f in worst)
            hold = min(float(f["hold_wns"]) for f in worst)
            out.append(f"{'flat':11} {'all modes':46} {corner:6} {setup:8.1f} {hold:8.1f}")
    out.append("")

    if len(sessions) != len(args.modes) * len(args.corners) and not faults:
        faults.append("a session gave no figures")
    out.append("FAULTS" if faults else "FAULTS: none")
    out += [f"  {fault}" for fault in faults]
    out.append("")
    verdict = "FAIL" if faults else "PASS"
    out.append(f"flat timing: {verdict}")
    Path(args.output).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
