#!/usr/bin/env python3
"""Write a ports-only module for each black box, from the port list in JSON."""
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: box_stub.py PORTS.json OUT.v MODULE...")
    with open(sys.argv[1]) as handle:
        modules = json.load(handle)["modules"]
    lines = ["// Ports of the hardened partitions, read as black boxes by synthesis of the top."]
    for name in sys.argv[3:]:
        if name not in modules:
            sys.exit("box_stub.py: no ports for %s" % name)
        ports = modules[name]["ports"]
        lines.append("module %s (%s);" % (name, ", ".join(ports)))
        for port, fields in ports.items():
            width = len(fields["bits"])
            bus = "[%d:0] " % (width - 1) if width > 1 else ""
            lines.append("  %s %s%s;" % (fields["direction"], bus, port))
        lines.append("endmodule")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
