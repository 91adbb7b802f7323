"""Keep a net's routed wires through a metal fix: cut the stubs to the pins that it lost, and join the
wiring routed to its new pins."""
import argparse
import re
import sys


def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"\nNETS [0-9]+ ;(.*?)\nEND NETS", text, re.S)
    if match is None:
        sys.exit(f"branch_wire: {path} has no NETS section")
    nets = {}
    for statement in match.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) > 1 and tokens[0] == "-":
            nets[tokens[1]] = tokens
    return nets


def pieces(tokens):
    """The wiring of a net statement as pieces, each a layer and the tokens that follow it up to NEW."""
    start = next((index for index, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER")), None)
    if start is None:
        return []
    result = []
    current = None
    index = start + 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            break
        if current is None or token == "NEW":
            if token == "NEW":
                index += 1
            current = [tokens[index], []]
            result.append(current)
        else:
            current[1].append(token)
        index += 1
    return result


def shapes(piece):
    """The piece split into single shapes: segments, vias and patches, each written as a piece of its own."""
    layer, body = piece
    result = []
    points = []
    index = 0
    if body and body[0] == "TAPER":
        layer += " TAPER"
        index = 1
    while index < len(body):
        token = body[index]
        if token == "(":
            end = body.index(")", index)
            values = body[index + 1:end]
            x = values[0] if values[0] != "*" else points[-1][0]
            y = values[1] if values[1] != "*" else points[-1][1]
            point = (x, y, values[2] if len(values) > 2 else None)
            if points:
                result.append(("segment", layer, points[-1], point))
            points.append(point)
            index = end + 1
        elif token == "RECT":
            end = body.index(")", index)
            result.append(("rect", layer, points[-1], body[index + 2:end]))
            index = end + 1
        elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            sys.exit(f"branch_wire: wiring option {token} is not handled")
        else:
            result.append(("via", layer, points[-1], token))
            index += 1
            if index < len(body):
                sys.exit(f"branch_wire: a piece that goes on past its via is not handled: {layer} {' '.join(body)}")
    if not result and points:
        result.append(("point", layer, points[0], None))
    return result


def written(shape):
    kind, layer, point, value = shape
    text = f"( {point[0]} {point[1]}{' ' + point[2] if point[2] else ''} )"
    if kind == "segment":
        return f"{layer} {text} ( {value[0]} {value[1]}{' ' + value[2] if value[2] else ''} )"
    if kind == "rect":
        return f"{layer} {text} RECT ( {' '.join(value)} )"
    return f"{layer} {text} {value}"


def inside(point, box):
    x, y = int(float(point[0])), int(float(point[1]))
    return box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1


def touches(shape, box):
    kind, layer, point, value = shape
    if kind == "via":
        return inside(point, box)
    if kind == "segment":
        x0, x1 = sorted((int(float(point[0])), int(float(value[0]))))
        y0, y1 = sorted((int(float(point[1])), int(float(value[1]))))
        return x0 <= box[2] and box[0] <= x1 and y0 <= box[3] and box[1] <= y1
    if kind == "rect":
        x, y = int(float(point[0])), int(float(point[1]))
        dx0, dy0, dx1, dy1 = (int(float(v)) for v in value)
        return x + dx0 <= box[2] and box[0] <= x + dx1 and y + dy0 <= box[3] and box[1] <= y + dy1
    return False


# A via of the first cut layer, or a first-layer wire, on a lost pin is its stub
def is_stub(shape, box, first_layer, first_vias):
    kind, layer, point, value = shape
    if kind == "via":
        return bool(re.match(first_vias, value)) and touches(shape, box)
    return layer.split()[0] == first_layer and touches(shape, box)


def write_def(path, nets):
    with open(path, "w") as out:
        out.write(f"# kept wiring written by eco/branch_wire.py\nNETS {len(nets)} ;\n")
        for name, wiring in nets.items():
            out.write(f"    - {name}\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;\n")
        out.write("END NETS\n")


def cut(args):
    nets = read_nets(args.def_file)
    stubs = {}
    with open(args.stubs) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1:
                stubs.setdefault(fields[0], [])
            elif fields:
                stubs.setdefault(fields[0], []).append((fields[1], [int(value) for value in fields[2:6]]))
    result = {}
    for name, pins in stubs.items():
        if name not in nets:
            sys.exit(f"branch_wire: net {name} is not in {args.def_file}")
        kept = []
        cut_count = {pin: 0 for pin, box in pins}
        for piece in pieces(nets[name]):
            parts = shapes(piece)
            lost = [shape for shape in parts
                    if any(is_stub(shape, box, args.first_layer, args.first_vias) for pin, box in pins)]
            for shape in lost:
                for pin, box in pins:
                    if is_stub(shape, box, args.first_layer, args.first_vias):
                        cut_count[pin] += 1
            if not lost:
                kept.append(" ".join([piece[0]] + piece[1]))
            else:
                kept += [written(shape) for shape in parts if shape not in lost and shape[0] != "point"]
        for pin, count in cut_count.items():
            if not count:
                sys.exit(f"branch_wire: no stub of {name} found on its lost pin {pin}")
        result[name] = kept
        print(f"branch_wire: {name} keeps its wires, {sum(cut_count.values())} stub shapes cut at "
              f"{len(pins)} lost pins")
    write_def(args.output, result)


# The branch lands on its kept wire wherever the router chose, often inside a kept segment, and
# extraction joins wires only at their points. Every segment is therefore split at each point of the
# net that lies inside it, and shapes that then repeat are written once.
def joined(net_pieces):
    parts = [shape for piece in net_pieces for shape in shapes(piece) if shape[0] != "point"]
    points = set()
    for kind, layer, point, value in parts:
        points.add((int(float(point[0])), int(float(point[1]))))
        if kind == "segment":
            points.add((int(float(value[0])), int(float(value[1]))))
    split = []
    for shape in parts:
        kind, layer, point, value = shape
        if kind != "segment":
            split.append(shape)
            continue
        x0, y0, x1, y1 = (int(float(v)) for v in (point[0], point[1], value[0], value[1]))
        inside = sorted(
            (x, y) for x, y in points
            if (x0 == x1 == x and min(y0, y1) < y < max(y0, y1)) or (y0 == y1 == y and min(x0, x1) < x < max(x0, x1)))
        if not inside:
            split.append(shape)
            continue
        if (x1, y1) < (x0, y0):
            point, value = value, point
        corners = [point] + [(str(x), str(y), None) for x, y in inside] + [value]
        split += [("segment", layer, start, end) for start, end in zip(corners, corners[1:])]
    # A branch often runs over its pin, the kept wire, and may carry TAPER where it does; a segment that
    # repeats another on its layer was seen to leave the net in two parts at extraction
    unique = []
    seen = set()
    for kind, layer, point, value in split:
        place = (int(float(point[0])), int(float(point[1])))
        if kind == "segment":
            end = (int(float(value[0])), int(float(value[1])))
            key = (kind, layer.split()[0]) + tuple(sorted([place, end]))
        else:
            key = (kind, layer.split()[0], place, tuple(value) if isinstance(value, list) else value)
        if key not in seen:
            seen.add(key)
            unique.append(written((kind, layer, point, value)))
    return unique


def join(args):
    kept = read_nets(args.kept)
    routed = read_nets(args.routed)
    result = {}
    with open(args.branches) as stream:
        names = [line.split()[0] for line in stream if line.split()]
    for index, name in enumerate(names):
        branch = f"{args.prefix}{index}"
        if name not in kept:
            sys.exit(f"branch_wire: net {name} is not in {args.kept}")
        if branch not in routed or not pieces(routed[branch]):
            sys.exit(f"branch_wire: the branch {branch} of {name} was not routed")
        wiring = pieces(kept[name])
        added = pieces(routed[branch])
        result[name] = joined(wiring + added)
        print(f"branch_wire: {name} keeps {len(wiring)} pieces and gains {len(added)}, "
              f"{len(result[name])} once joined")
    write_def(args.output, result)


# Marks of the scratch session that vanish in the layout. A kept net and its branch are two nets there,
# meeting at the branch's pin, whose kept wire is taken out of the held ones, so the router marks shorts,
# end-of-line keep-outs and small areas at its ends; they vanish once the two are joined. The
# obstructions that keep tracks free beside the clock wires exist only there too, so the spacing marks
# between them and a wire vanish; a wire that shorts one still counts. Every other mark counts, and the
# marks that count are written out.
def markers(args):
    taps = []
    if args.taps:
        with open(args.taps) as stream:
            for line in stream:
                fields = line.split()
                if fields:
                    taps.append((fields[0], fields[1], fields[2], [float(value) for value in fields[3:7]]))
    with open(args.report) as stream:
        text = stream.read()
    blocks = re.split(r"(?m)^(?=violation type:)", text)
    blocks = [block for block in blocks if block.startswith("violation type:")]
    number = r"\s*([-0-9.]+)\s*"
    pattern = (r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(" + number + "," + number + r"\) - \("
               + number + "," + number + r"\) on Layer (\S+)")
    joins = 0
    obstructions = 0
    counted = []
    for block in blocks:
        match = re.match(pattern, block)
        if match is None:
            sys.exit(f"branch_wire: a mark of {args.report} was not read: {block.splitlines()[0]}")
        kind, sources, x0, y0, x1, y1, layer = match.groups()
        if "obstruction:" in sources.split() and kind.strip() != "Short":
            obstructions += 1
            continue
        nets = set(re.findall(r"net:(\S+)", sources))
        box = [float(x0), float(y0), float(x1), float(y1)]
        joined = False
        for kept, branch, tap_layer, tap in taps:
            near = (box[0] <= tap[2] + args.reach and tap[0] - args.reach <= box[2]
                    and box[1] <= tap[3] + args.reach and tap[1] - args.reach <= box[3])
            if near and layer == tap_layer and nets and nets <= {kept, branch} and len(sources.split()) == len(nets):
                joined = True
                break
        if joined:
            joins += 1
            continue
        counted.append(block)
    with open(args.output, "w") as out:
        out.write("".join(counted))
    print(f"branch_wire: {len(blocks)} marks, {joins} at the joins of kept nets, {obstructions} between wires and "
          f"obstructions, {len(counted)} others")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cutting = commands.add_parser("cut")
    cutting.add_argument("--def", dest="def_file", required=True)
    cutting.add_argument("--stubs", required=True,
                         help="lines of net, lost pin and its box in DEF units, or of a net alone that loses none")
    cutting.add_argument("--first-layer", default="M1")
    cutting.add_argument("--first-vias", default=r"(?i)(VIA12|via1_)")
    cutting.add_argument("--output", required=True)
    joining = commands.add_parser("join")
    joining.add_argument("--kept", required=True, help="DEF with the nets' kept wiring")
    joining.add_argument("--routed", required=True, help="DEF with their branches routed")
    joining.add_argument("--branches", required=True)
    joining.add_argument("--prefix", default="fix_branch_")
    joining.add_argument("--output", required=True)
    marking = commands.add_parser("markers")
    marking.add_argument("--report", required=True)
    marking.add_argument("--taps", help="lines of kept net, branch net, layer and the join's box in um")
    marking.add_argument("--output", required=True, help="the marks that count")
    marking.add_argument("--reach", type=float, default=0.1, help="um around the join")
    args = parser.parse_args()
    {"cut": cut, "join": join, "markers": markers}[args.command](args)


if __name__ == "__main__":
    main()
