import argparse
import re
import sys

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY \d+ STEP (\d+) ", re.M)
SPARE = re.compile(r"^\s*- (spare_(?!sdff_)\w+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)")
PIN = re.compile(r"\( (\S+) \S+ \) ?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        text = open(args.layout).read()
    except OSError as error:
        sys.exit(f"cannot read the layout: {error}")
    rows = [(int(x), int(x) + int(sites) * int(step)) for x, sites, step in ROW.findall(text)]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not rows or not units:
        sys.exit(f"{args.layout} has no rows or units")
    west = min(r[0] for r in rows)
    limit = west + (max(r[1] for r in rows) - west) / 3

    # Spare gates west of the limit go, and their pins with them. The spare flops stay, since they are
    # members of the scan chains, and so do the tie cells, so that every remaining spare is still tied low.
    removed, lines, section = set(), [], None
    for line in text.splitlines():
        if re.match(r"(COMPONENTS|NETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        match = SPARE.match(line) if section == "COMPONENTS" else None
        if match and int(match.group(2)) < limit:
            removed.add(match.group(1))
        elif section == "NETS":
            lines.append(PIN.sub(lambda pin: "" if pin.group(1) in removed else pin.group(0), line))
        else:
            lines.append(line)
    if not removed:
        sys.exit(f"no spare gates west of {limit / int(units.group(1)):.1f} um in {args.layout}")

    text = "\n".join(line for line in lines if line.strip() or not line) + "\n"
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda count: f"COMPONENTS {int(count.group(1)) - len(removed)} ;",
                  text, count=1, flags=re.M)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"removed {len(removed)} spare gates west of {limit / int(units.group(1)):.1f} um from {args.layout}")


main()
