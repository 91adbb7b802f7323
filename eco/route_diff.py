import argparse
import re
import sys
from collections import Counter

WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_def(path):
    components = {}
    nets = {}
    declared = {}
    section = None
    ended = False
    statement = []
    with open(path) as stream:
        for line in stream:
            head = line.strip()
            if section is None:
                if re.match(r"^(COMPONENTS|NETS) \d+ ;", head):
                    section = head.split()[0]
                    declared[section] = int(head.split()[1])
                ended = ended or head == "END DESIGN"
                continue
            if head == f"END {section}":
                section = None
                continue
            statement.append(head)
            if head.endswith(";"):
                tokens = " ".join(statement).split()
                statement = []
                if section == "COMPONENTS":
                    components[tokens[1]] = component_place(tokens)
                else:
                    name, pins, use, wiring = parse_net(tokens)
                    nets[name] = (pins, use, wiring)
    if not nets:
        sys.exit(f"route_diff: FAIL no NETS section in {path}")
    if not ended or declared != {"COMPONENTS": len(components), "NETS": len(nets)}:
        sys.exit(f"route_diff: FAIL {path} is cut short or does not hold the components and nets it declares")
    return components, nets


def component_place(tokens):
    master = tokens[2]
    if "PLACED" in tokens or "FIXED" in tokens:
        index = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
        return master, tuple(tokens[index + 2:index + 4]), tokens[index + 5]
    return master, None, None


def parse_net(tokens):
    name = tokens[1]
    index = 2
    pins = set()
    while index < len(tokens) and tokens[index] == "(":
        pins.add((tokens[index + 1], tokens[index + 2]))
        index += 4
    use = "SIGNAL"
    wiring = set()
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "USE":
            use = tokens[index + 2]
            index += 3
        elif keyword in WIRE_KEYWORDS:
            index = parse_wiring(tokens, index + 2, wiring)
        else:
            index += 2
    return name, frozenset(pins), use, frozenset(wiring)


def parse_wiring(tokens, index, wiring):
    element = []
    while index < len(tokens):
        token = tokens[index]
        if token == ";" or (token == "+" and tokens[index + 1] != "SHAPE"):
            break
        if token == "+":
            index += 2
            continue
        if token == "NEW":
            wiring.add(normalize(element))
            element = []
        else:
            element.append(token)
        index += 1
    if element:
        wiring.add(normalize(element))
    return index


# A segment's points with * filled in, so that equal wires compare equal however they were written
def normalize(element):
    points = []
    rest = []
    index = 0
    last = None
    while index < len(element):
        if element[index] == "(":
            end = element.index(")", index)
            values = element[index + 1:end]
            if last is not None:
                values = [last[axis] if value == "*" and axis < 2 else value for axis, value in enumerate(values)]
            last = values
            points.append(tuple(values))
            index = end + 1
        else:
            rest.append(element[index])
            index += 1
    if len(points) == 2 and not any(token == "RECT" for token in rest):
        points.sort()
    return " ".join(rest[:1] + [" ".join(point) for point in points] + rest[1:])


def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            pin, late, early = line.split()
            arrivals[pin] = (float(late), float(early))
    return arrivals


# Clock pin arrivals of the same corner, as eco/clock_arrivals.tcl writes them
def compare_arrivals(base_path, eco_path, count, limit=None):
    base = read_arrivals(base_path)
    eco = read_arrivals(eco_path)
    shifts = sorted(((eco[pin][0] - base[pin][0], eco[pin][1] - base[pin][1], pin) for pin in base if pin in eco),
                    key=lambda shift: -max(abs(shift[0]), abs(shift[1])))
    if not shifts:
        sys.exit(f"arrivals: FAIL no clock pin of {base_path} in {eco_path}")
    late = sorted(shift[0] for shift in shifts)
    early = sorted(shift[1] for shift in shifts)
    late_median, early_median = late[len(late) // 2], early[len(early) // 2]
    verdict = ""
    if limit is not None:
        verdict = "PASS " if max(abs(late_median), abs(early_median)) <= limit else "FAIL "
    print(f"arrivals: {verdict}{len(shifts)} clock pins, {len(eco) - len(shifts)} new; late shift median {late_median:+.2f}, "
          f"early {early_median:+.2f}, largest {max(late, key=abs):+.2f} ps; "
          f"{sum(1 for shift in shifts if max(map(abs, shift[:2])) > 1.0)} over 1 ps"
          + (f" (median limit {limit:.1f} ps)" if limit is not None else ""))
    for late_shift, early_shift, pin in shifts[:count]:
        print(f"  {late_shift:+7.2f} {early_shift:+7.2f}  {pin} (base {base[pin][0]:.1f})")
    return verdict != "FAIL "


def read_names(paths):
    names = set()
    for path in paths:
        try:
            with open(path) as stream:
                names |= {line.strip() for line in stream if line.strip()}
        except OSError as error:
            sys.exit(f"route_diff: FAIL cannot read the net list {path}: {error.strerror}")
    return names


# With --check a changed clock net fails unless allowed by name, and so does a signal net whose wires
# changed without a cause (moved). New, patched, routed and freed nets pass.
def verdict(classes, clock_allowed):
    changed = sorted(name for name, label in classes.items() if label.startswith("clock"))
    clocks = [name for name in changed if name not in clock_allowed]
    moved = sorted(name for name, label in classes.items() if label == "moved")
    counts = Counter(classes.values())
    passed = f"new {counts['new']}, patched {counts['patched']}, freed {counts['freed']}, " \
             f"clock allowed {len(changed) - len(clocks)}"
    if not clocks and not moved:
        return True, f"route_diff: PASS no clock net changed and no net moved ({passed})"
    first = ", ".join(f"{name} ({classes[name]})" for name in (clocks + moved)[:5])
    return False, f"route_diff: FAIL clock nets changed {len(clocks)}, nets moved {len(moved)} ({passed}): {first}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--arrivals", action="store_true", help="compare clock arrival lists instead of DEFs")
    parser.add_argument("--limit", type=float, help="largest median shift of the arrivals, in ps")
    parser.add_argument("--list", help="write every changed net with its class")
    parser.add_argument("--freed", nargs="*", default=[],
                        help="lists of held nets that the ECO's held route freed and routed again")
    parser.add_argument("--routed", nargs="*", default=[], help="lists of the nets that the ECO routed")
    parser.add_argument("--clock-allowed", nargs="*", default=[], help="lists of clock nets that may change")
    parser.add_argument("--check", action="store_true", help="exit 1 on a changed clock net or a moved net")
    parser.add_argument("--report", help="write the verdict and the class counts")
    args = parser.parse_args()
    if args.arrivals:
        if not compare_arrivals(args.base, args.eco, 5, args.limit):
            sys.exit(1)
        return

    base_cells, base_nets = read_def(args.base)
    eco_cells, eco_nets = read_def(args.eco)
    physical = re.compile(r"^(DECAP|FILLER|TAPCELL)")
    changed_cells = {name for name, place in eco_cells.items()
                     if not physical.match(place[0]) and base_cells.get(name) != place}
    freed = read_names(args.freed)
    routed = read_names(args.routed)
    clock_allowed = read_names(args.clock_allowed)

    classes = {}
    for name, (pins, use, wiring) in eco_nets.items():
        if use in ("POWER", "GROUND"):
            continue
        if name not in base_nets:
            classes[name] = "new"
            continue
        base_pins, _, base_wiring = base_nets[name]
        if base_wiring == wiring:
            continue
        clock = use == "CLOCK" or name.startswith("clknet")
        if pins != base_pins or any(inst in changed_cells for inst, _ in pins) or name in routed:
            classes[name] = "clock, patched" if clock else "patched"
        elif name in freed and not clock:
            classes[name] = "freed"
        else:
            classes[name] = "clock, moved" if clock else "moved"
    removed = [name for name in base_nets if name not in eco_nets and base_nets[name][1] not in ("POWER", "GROUND")]

    counts = Counter(classes.values())
    lines = [f"route_diff: {len(classes)} nets with new or changed wiring, {len(removed)} removed, "
             f"{len(changed_cells)} cells added, moved or resized"]
    for label in ("new", "patched", "clock, patched", "freed", "clock, moved", "moved"):
        lines.append(f"  {label:15s} {counts.get(label, 0)}")
    passed, line = verdict(classes, clock_allowed)
    print("\n".join(lines + ([line] if args.check else [])))
    if args.report:
        with open(args.report, "w") as out:
            print("\n".join([line] + lines[1:]), file=out)
    if args.list:
        with open(args.list, "w") as out:
            for name in sorted(classes):
                base_wiring = base_nets[name][2] if name in base_nets else frozenset()
                wiring = eco_nets[name][2]
                layers = sorted({element.split()[0] for element in base_wiring ^ wiring})
                print(f"{classes[name]:15s} {name} {len(base_wiring - wiring)} {len(wiring - base_wiring)} "
                      f"{','.join(layers)}", file=out)
    if args.check and not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
