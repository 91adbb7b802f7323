import argparse
import fnmatch
import sys

import klayout.db as db


# DEF orientation: rotation, mirror about the x axis, and the shift in block widths and heights
ORIENTS = {
    "N": (0, False, 0, 0),
    "FN": (180, True, 1, 0),
    "S": (180, False, 1, 1),
    "FS": (0, True, 0, 1),
}


def block_sizes(lefs):
    sizes, macro, block = {}, None, False
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, block = words[1], False
                elif words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif macro and block and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    units, components, inside, text = 1000.0, [], False, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                text.extend(words)
    for record in " ".join(text).split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        for place in ("FIXED", "PLACED", "COVER"):
            if place in words:
                at = words.index(place)
                components.append((words[1], words[2], float(words[at + 2]) / units,
                                   float(words[at + 3]) / units, words[at + 5]))
    return components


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

    # BLOCKS
    # The DEF reader turns a mirrored block about its placement point without shifting it back by the
    # block's size (an MY bank landed 181.8 um west of its place), so blocks are placed again here from
    # the DEF's components and the LEF sizes.
    blocks = block_sizes(args.lef)
    components = def_components(args.def_file)
    for cell in placed:
        if cell.name in blocks:
            for inst in list(top.each_inst()):
                if inst.cell_index == cell.cell_index():
                    inst.delete()
    for name, master, x, y, orient in components:
        if master not in blocks:
            continue
        width, height = blocks[master]
        if orient not in ORIENTS:
            print(f"gds: {name} has orientation {orient}, which blocks never take")
            return 1
        rotation, mirror, shift_x, shift_y = ORIENTS[orient]
        trans = db.DCplxTrans(1.0, rotation, mirror, x + shift_x * width, y + shift_y * height)
        top.insert(db.DCellInstArray(layout.cell(master).cell_index(), trans))

    # A partition's copy brings its own copies of the library cells (NAME$1): its instances go back to
    # the one cell of each name.
    for cell in list(layout.each_cell()):
        base, mark, suffix = cell.name.rpartition("$")
        if not mark or not suffix.isdigit() or base not in macros or not layout.has_cell(base):
            continue
        original = layout.cell(base).cell_index()
        copy = cell.cell_index()
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            for inst in [inst for inst in parent.each_inst() if inst.cell_index == copy]:
                inst.cell_index = original
        if not cell.is_top():
            print(f"gds: {cell.name} is still placed after its instances went to {base}")
            return 1
        layout.delete_cell(copy)

    layout.cleanup()
    layout.write(args.output)
    print(f"gds: {args.output}, top cell {top.name}, {len(list(top.each_inst()))} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
