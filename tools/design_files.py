#!/usr/bin/env python3
"""Print the RTL files of a level, from designs/LEVEL.json or the default layout of rtl/.

With --without, files that belong to those levels alone are left out, so that the
top can be read with its partitions as black boxes. Files that every level lists
(the package and the shared wrappers) stay.
"""
import argparse
import glob
import json
import os

DEFAULTS = {
    "erc_bank": ["rtl/erc_pkg.sv", "rtl/common/*.sv", "rtl/bank/*.sv", "rtl/erc_bank.sv"],
    "erc_seq": ["rtl/erc_pkg.sv", "rtl/common/*.sv", "rtl/seq/*.sv", "rtl/erc_seq.sv"],
    "ozieri_erc": ["rtl/erc_pkg.sv", "rtl/common/*.sv", "rtl/bank/*.sv", "rtl/seq/*.sv", "rtl/top/*.sv",
                   "rtl/*.sv"],
}


def files_of(level):
    path = os.path.join("designs", level + ".json")
    if os.path.exists(path):
        with open(path) as handle:
            return json.load(handle)["files"]
    found = []
    for pattern in DEFAULTS[level]:
        for name in sorted(glob.glob(pattern)):
            if name not in found:
                found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--without", nargs="*", default=[])
    args = parser.parse_args()
    files = files_of(args.level)
    others = [set(files_of(level)) for level in args.without]
    shared = set(files).intersection(*others) if others else set()
    removed = set().union(*others) - shared if others else set()
    print(" ".join(name for name in files if name not in removed))


main()
