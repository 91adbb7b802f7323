#!/usr/bin/env python3
import argparse
import math
import re
from collections import defaultdict

# BUMPS
# Copper pillars on a 40 um square array over the block, VDD and VSS alternating like a chessboard.
# The array's first site is half a pitch in from the south-west corner in both directions.
BUMP_PITCH = 40.0
PAD_DIAMETER = 20.0
POINT_STEP = 2.0

RAILS = ("VDD", "VSS")
PARTITIONS = ("erc_bank", "erc_seq")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    vias = {}
    section = text[text.index("\nVIAS "):text.index("END VIAS")]
    for name, body in re.findall(r"- (\S+)(.*?);", section, re.S):
        layers = re.search(r"LAYERS (\S+) \S+ (\S+)", body)
        if layers:
            vias[name] = layers.groups()
        else:
            vias[name] = tuple(sorted(set(re.findall(r"RECT (M\d+)", body))))

    instances = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\w+)", section):
        if master in PARTITIONS:
            instances[name] = (master, int(x) / units, int(y) / units, orient)

    stacks = defaultdict(list)
    straps = defaultdict(list)
    section = text[text.index("\nSPECIALNETS "):text.index("END SPECIALNETS")]
    for net in re.split(r"\n\s+- ", section)[1:]:
        name = net.split()[0]
        for segment in re.split(r"\+ ROUTED|\n\s+NEW", net):
            segment = " ".join(segment.split())
            via = re.match(r"(M\d+) \d+ .*\( (\S+) (\S+) \) (\S+)$", segment)
            if via and via.group(4) in vias and vias[via.group(4)] == ("M6", "M7"):
                stacks[name].append((int(via.group(2)) / units, int(via.group(3)) / units))
                continue
            wire = re.match(r"M9 (\d+) .*\( (\S+) (\S+) \) \( (\S+) (\S+) \)", segment)
            if wire and int(wire.group(1)) > 0 and wire.group(4) in (wire.group(2), "*"):
                straps[name].append((int(wire.group(2)) / units, int(wire.group(1)) / units))
    return die, instances, stacks, straps


def read_size(lef):
    width, height = re.search(r"SIZE (\S+) BY (\S+) ;", open(lef).read()).groups()
    return float(width), float(height)


# PARTITION FEEDS
# A partition is fed where the top's M7 straps stand on its M6 strap pins, which are the M6-M7 via
# stacks inside its outline, taken back into the partition's own coordinates.
def local_feeds(instance, size, stacks):
    master, x0, y0, orient = instance
    width, height = size
    feeds = {}
    for rail in RAILS:
        points = set()
        for x, y in stacks[rail]:
            if not (x0 <= x <= x0 + width and y0 <= y <= y0 + height):
                continue
            x, y = x - x0, y - y0
            if orient in ("FN", "S"):
                x = width - x
            if orient in ("FS", "S"):
                y = height - y
            points.add((round(x, 3), round(y, 3)))
        feeds[rail] = sorted(points)
    return feeds


# TOP BUMPS
def bump_feeds(die, straps):
    feeds = {rail: [] for rail in RAILS}
    radius = PAD_DIAMETER / 2.0
    columns = int((die[2] - die[0] - BUMP_PITCH / 2.0) // BUMP_PITCH) + 1
    rows = int((die[3] - die[1] - BUMP_PITCH / 2.0) // BUMP_PITCH) + 1
    bumps = {rail: 0 for rail in RAILS}
    for column in range(columns):
        for row in range(rows):
            rail = RAILS[(column + row) % 2]
            bump_x = die[0] + BUMP_PITCH / 2.0 + column * BUMP_PITCH
            bump_y = die[1] + BUMP_PITCH / 2.0 + row * BUMP_PITCH
            bumps[rail] += 1
            for x, _ in sorted(set(straps[rail])):
                if abs(x - bump_x) >= radius:
                    continue
                half = math.sqrt(radius ** 2 - (x - bump_x) ** 2)
                count = int(2 * half // POINT_STEP) + 1
                start = bump_y - (count - 1) * POINT_STEP / 2.0
                for step in range(count):
                    y = start + step * POINT_STEP
                    if die[1] <= y <= die[3]:
                        feeds[rail].append((round(x, 3), round(y, 3)))
    return feeds, bumps, columns, rows


def write_sources(path, lines, layer, feeds):
    with open(path, "w") as out:
        for line in lines:
            out.write(f"# {line}\n")
        out.write("[power.sources]\n")
        for rail in RAILS:
            out.write(f"{rail} = [\n")
            for x, y in feeds[rail]:
                out.write(f'  ["{layer}", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")


def main():
    parser = argparse.ArgumentParser(description="Feed points of the IR check for every level, from the routed top")
    parser.add_argument("--top", default="build/ozieri_erc/final/final.def", help="routed DEF of the top")
    parser.add_argument("--views", default="build/{master}/views/{master}.lef", help="partition LEF, {master} replaced")
    parser.add_argument("--out", default="signoff", help="folder for NAME.sources.toml")
    parser.add_argument("--instance", action="append", default=[], metavar="MASTER=INSTANCE",
                        help="copy whose feeds judge the partition; default: the one with the fewest")
    args = parser.parse_args()

    die, instances, stacks, straps = read_def(args.top)
    chosen = dict(item.split("=", 1) for item in args.instance)
    generated = f"Generated by signoff/power_sources.py from {args.top}; do not edit."

    for master in PARTITIONS:
        size = read_size(args.views.format(master=master))
        copies = {name: local_feeds(instance, size, stacks)
                  for name, instance in sorted(instances.items()) if instance[0] == master}
        if not copies:
            raise SystemExit(f"power_sources: the top has no copy of {master}")
        name = chosen.get(master) or min(copies, key=lambda copy: sum(len(copies[copy][rail]) for rail in RAILS))
        feeds = copies[name]
        if not all(feeds[rail] for rail in RAILS):
            raise SystemExit(f"power_sources: {name} has no via stack on one of its rails")
        counts = ", ".join(f"{copy} {len(copies[copy]['VDD'])} and {len(copies[copy]['VSS'])}" for copy in copies)
        reason = "the copy named" if master in chosen else "the copy with the fewest"
        write_sources(f"{args.out}/{master}.sources.toml", [
            generated,
            f"The top's M6-M7 via stacks on the strap pins of {name}, {reason}",
            f"(VDD and VSS stacks: {counts}).",
        ], "M6", feeds)
        print(f"{master}: {name}, {len(feeds['VDD'])} VDD and {len(feeds['VSS'])} VSS feed points")

    feeds, bumps, columns, rows = bump_feeds(die, straps)
    if not all(feeds[rail] for rail in RAILS):
        raise SystemExit("power_sources: no bump of one rail lands on an M9 strap of its net")
    write_sources(f"{args.out}/ozieri_erc.sources.toml", [
        generated,
        f"Bumps at a {BUMP_PITCH:g} um pitch, {columns} x {rows} sites from ({BUMP_PITCH / 2:g}, {BUMP_PITCH / 2:g}) um,"
        f" {bumps['VDD']} VDD and {bumps['VSS']} VSS;",
        f"points every {POINT_STEP:g} um on each M9 strap of the bump's rail under its {PAD_DIAMETER:g} um pad.",
    ], "M9", feeds)
    print(f"ozieri_erc: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, "
          f"{len(feeds['VDD'])} and {len(feeds['VSS'])} feed points")


if __name__ == "__main__":
    main()
