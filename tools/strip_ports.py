#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into plain wires."""
import re
import sys


def strip(text, top, ports):
    head = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not head:
        sys.exit("strip_ports: no module %s" % top)
    names = [name.strip() for name in head.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").split()[0] not in ports]
    body_end = text.find("endmodule", head.end())
    body = text[head.end():body_end]
    for port in ports:
        body, found = re.subn(r"(^\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, flags=re.M)
        if not found:
            sys.exit("strip_ports: %s has no output %s" % (top, port))
    return (text[:head.start()] + "module %s(%s);" % (top, ", ".join(kept))
            + body + text[body_end:])


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py NETLIST OUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, set(sys.argv[4:])))


main()
