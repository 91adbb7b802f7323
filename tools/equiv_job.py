#!/usr/bin/env python3
"""Write the job file of one equivalence check, run from the folder that holds in/."""
import argparse


def quoted(names):
    return "[" + ", ".join("'%s'" % name for name in names) + "]"


# Findings of the reference after which an x of the RTL may take any value in the netlist.
FREE_VALUES = ("x", "undriven", "full_case", "parallel_case")


def free_values(findings):
    with open(findings) as handle:
        return [line.strip() for line in handle if line.split(" ", 1)[0] in FREE_VALUES]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at 0")
    parser.add_argument("--findings", required=True)
    parser.add_argument("--hints", action="store_true")
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    found = free_values(args.findings)
    for line in found:
        print("equiv_job: the RTL leaves a value open (%s), so any value of it passes" % line)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.libs),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if found else "free"),
        "coarse_cells: true",
        "clock: %s" % quoted(args.clocks),
    ]
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    if args.hold:
        lines.append("constants: {%s}" % ", ".join("%s: 0" % name for name in args.hold))
    if args.hints:
        lines.append("hints: ['in/stages']")
    lines += [
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
