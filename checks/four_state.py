import argparse
import os
import re
import shlex
import subprocess
import sys
import time

# Every output of a watched module with a control name must have a line from the bench, and every
# line must name an output of its module, so that a renamed or added port fails the check.
CONTROL_NAME = re.compile(r"(valid|ready|credit|resp|ack|req|grant|irq|intr|interrupt|error|err|done|busy|stall)")
LINE = re.compile(r"^FOUR_STATE (\S+) (\S+) (\S+) (\d+) checked=(\d+) first_known=(-?\d+) unknown=(\d+) "
                  r"first_unknown=(-?\d+) end=(\S+) expect=(-?\d+) (PASS|FAIL)\s*$")
DOMAIN = re.compile(r"^FOUR_STATE_DOMAIN (\S+) period=([\d.]+) hold=(\d+) run=(\d+) arm=(\d+)\s*$")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# Declarations from start up to the ; or ) that closes the list, split at the commas
def segments(text, start):
    depth = 0
    current = ""
    for char in text[start:]:
        if char in "[(":
            depth += 1
        elif char in "])":
            if depth == 0:
                yield current
                return
            depth -= 1
        elif char in ",;" and depth == 0:
            yield current
            if char == ";":
                return
            current = ""
            continue
        current += char
    yield current


def outputs_of(module, sources):
    for path in sources:
        if not os.path.exists(path):
            continue
        text = strip_comments(open(path, errors="replace").read())
        match = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
        if not match:
            continue
        end = text.find("endmodule", match.end())
        body = text[match.end():end]
        names = set()
        for found in re.finditer(r"\boutput\b", body):
            first = True
            for segment in segments(body, found.end()):
                bare = re.sub(r"\[[^\]]*\]", " ", segment).strip()
                if not first and not re.fullmatch(r"\w+", bare):
                    break
                words = re.findall(r"[A-Za-z_]\w*", bare)
                if words:
                    names.add(words[-1])
                first = False
        return path, names
    return None, set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--files", required=True, help="file list the command reads")
    parser.add_argument("--modules", nargs="+", required=True, help="GROUP=MODULE: what each group watches")
    parser.add_argument("--sources", nargs="+", required=True, help="where the modules are defined")
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    problems = []
    lines = [args.title.strip(), ""]
    lines += [f"note: {note}" for note in args.note]
    if args.note:
        lines.append("")

    listed = [name.strip() for name in open(args.files).read().split()]
    missing = [name for name in listed + args.sources if not os.path.exists(name)]
    status = None
    seconds = 0.0
    output = ""
    if missing:
        problems.append("could not run, missing " + " ".join(sorted(set(missing))))
    else:
        started = time.monotonic()
        try:
            run = subprocess.run(shlex.split(args.command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=args.timeout)
            output = run.stdout
            status = run.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            problems.append(f"simulation stopped after the {args.timeout} s time-out")
        seconds = time.monotonic() - started
    with open(args.log, "w") as handle:
        handle.write(output)

    lines.append(f"command: {args.command.strip()}")
    lines.append("files:")
    lines += [f"  {name}" for name in listed]
    lines.append(f"exit {status}, {seconds:.1f} s, log {args.log}")
    lines.append("")

    # RESULTS
    rows = []
    domains = []
    for text in output.splitlines():
        if not text.startswith("FOUR_STATE"):
            continue
        match = DOMAIN.match(text)
        if match:
            domains.append(match.groups())
            continue
        match = LINE.match(text)
        if not match:
            problems.append(f"unparsed line: {text}")
            continue
        rows.append(match.groups())
    if status is not None and not (rows and domains):
        problems.append("the bench printed no result")
    for clock, period, hold, run, arm in domains:
        lines.append(f"{clock} ({period} ns): all state unknown at the start, reset asserted, held {hold} "
                     f"cycles and released, then {run} idle cycles; cycle N is the value after the Nth "
                     f"rising edge from the assertion, checked from cycle {arm} to the end")
    if domains:
        lines.append("")
    if status not in (None, 0):
        problems.append(f"the simulator exited with {status}")

    # PORT LISTS
    groups = dict(item.split("=", 1) for item in args.modules)
    for group, module in groups.items():
        path, outputs = outputs_of(module, args.sources)
        if path is None:
            problems.append(f"{group}: module {module} not found in the sources")
            continue
        watched = {row[1] for row in rows if row[0] == group}
        for name in sorted(watched - outputs):
            problems.append(f"{group}: {name} is not an output of {module} ({path})")
        if rows:
            for name in sorted(name for name in outputs - watched if CONTROL_NAME.search(name)):
                problems.append(f"{group}: control output {name} of {module} is not watched")
    for row in rows:
        if row[0] not in groups:
            problems.append(f"{row[0]}: group not expected")

    order = list(groups)
    rows.sort(key=lambda row: order.index(row[0]) if row[0] in order else len(order))
    header = ("group", "port", "clock", "width", "checked", "first known", "unknown", "first unknown",
              "end", "result")
    table = [header]
    for group, name, clock, width, checked, first, unknown, first_unknown, end, expect, result in rows:
        table.append((group, name, clock, width, checked, first if first != "-1" else "never", unknown,
                      first_unknown if first_unknown != "-1" else "-",
                      end + ("" if expect == "-1" else f" (want {expect})"), result))
        if result != "PASS":
            problems.append(f"{group}.{name}: unknown on {unknown} of {checked} checked cycles, "
                            f"first at cycle {first_unknown}, {end} at the end")
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    for row in table:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")

    lines += [f"problem: {problem}" for problem in problems]
    verdict = "FAIL" if problems else "PASS"
    lines.append(f"result: {verdict} ({len(rows)} control outputs, "
                 f"{sum(row[-1] == 'PASS' for row in rows)} known throughout)")
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len(problems) - 1:]))
    sys.exit(1 if problems else 0)


main()
