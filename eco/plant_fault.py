#!/usr/bin/env python3
"""Copy an ECO netlist with the new nets of two rewired pins crossed, as a patch applied to the wrong pins."""
import argparse
import re
import sys


def pin_span(text, instance, pin):
    start = text.find("\\%s " % instance)
    if start < 0:
        match = re.search(r"\s%s\s*\(" % re.escape(instance), text)
        start = match.start() if match else -1
    if start < 0:
        sys.exit("plant_fault: no instance %s" % instance)
    end = text.find(";", start)
    match = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), text[start:end])
    if not match:
        sys.exit("plant_fault: %s has no pin %s" % (instance, pin))
    return start + match.start(1), start + match.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="the cones patch of the ECO")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.patch) as handle:
        rewires = [line.split() for line in handle if line.startswith("rewire ") and "[" not in line.split()[2]]
    with open(args.netlist) as handle:
        text = handle.read()
    pins = []
    for _, instance, pin, reference in rewires:
        if all(reference != other for _, _, other in pins):
            pins.append((instance, pin, reference))
        if len(pins) == 2:
            break
    if len(pins) < 2:
        sys.exit("plant_fault: the patch rewires fewer than two pins to different nets")
    spans = sorted((pin_span(text, instance, pin), instance, pin) for instance, pin, _ in pins)
    (first, first_name, first_pin), (second, second_name, second_pin) = spans
    first_net, second_net = text[first[0]:first[1]], text[second[0]:second[1]]
    text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print("plant_fault: %s/%s and %s/%s crossed" % (first_name, first_pin, second_name, second_pin))


main()
