import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology of the platform (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and partitions")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF AND LEF
    # The platform's layer map comes with its technology; LEF paths are given in full, because the
    # technology's own are relative to the folder it was written for.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each LEF macro that the DEF placed takes the geometry of the cell of the same name in the given
    # layouts. A macro without one may stay empty only if it is listed.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macros.add(words[1])

    sources = {}
    libraries = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        libraries.append(source)
        for cell in source.each_cell():
            sources.setdefault(cell.name, cell)

    missing = []
    placed = [layout.cell(index) for index in top.called_cells()]
    for cell in placed:
        if cell.name not in macros:
            continue
        cell.clear()
        if cell.name in sources:
            cell.copy_tree(sources[cell.name])
        elif not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            missing.append(cell.name)
    if missing:
        print("gds: no layout for " + ", ".join(sorted(set(missing))))
        return 1

    # A partition's copy brings its own copies of the library cells (NAME$1): its instances go back to
    # the one cell of each name.
    for cell in list(layout.each_cell()):
        base, mark, suffix = cell.name.rpartition("$")
        if not mark or not suffix.isdigit() or base not in macros or not layout.has_cell(base):
            continue
        original = layout.cell(base).cell_index()
        for parent in list(cell.each_parent_inst()):
            parent.inst().cell_index = original
        layout.delete_cell(cell.cell_index())

    layout.cleanup()
    layout.write(args.output)
    print(f"gds: {args.output}, top cell {top.name}, {len(list(top.each_inst()))} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
