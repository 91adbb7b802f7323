import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP_CELLS = re.compile(r"^(DFF|SDF)")


def module_text(text, module):
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"no module {module}")
    end = text.index("endmodule", start.end())
    return start.start(), end


def instances(body):
    offset = 0
    for chunk in body.split(";"):
        match = STATEMENT.match(chunk)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            pins = {pin: net for pin, net in PIN.findall(match.group(3))}
            yield match.group(1), match.group(2), pins, offset
        offset += len(chunk) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"cannot read the netlist: {error}")
    start, end = module_text(text, args.module)
    body = text[start:end]

    drivers = {}
    for cell, name, pins, offset in instances(body):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins, offset)

    # Walk back from the port through buffers and inverters to the flop. Its D pin is then tied to
    # its own QN, so the flop never resets and, from an unknown start, never becomes known.
    net = args.port
    path = []
    while True:
        if net not in drivers:
            sys.exit(f"{args.port}: no cell drives {net}")
        cell, name, pins, offset = drivers[net]
        path.append(f"{name} ({cell})")
        if FLOP_CELLS.match(cell):
            break
        if not PASS_CELLS.match(cell):
            sys.exit(f"{args.port}: reached {name} ({cell}) before a flop")
        net = pins["A"]

    if "D" not in pins or "QN" not in pins:
        sys.exit(f"{name} ({cell}) has no D and QN pins")
    statement_end = body.index(";", offset)
    statement = body[offset:statement_end]
    changed, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(%s)" % pins["QN"], statement, count=1)
    if count != 1:
        sys.exit(f"could not rewrite the D pin of {name}")
    body = body[:offset] + changed + body[statement_end:]

    with open(args.output, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"{args.port}: flop {name} ({cell}) holds its own QN {pins['QN']}, was D {pins['D']}")
    print("path from the port: " + " <- ".join(path))


main()
