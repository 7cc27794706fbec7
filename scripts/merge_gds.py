"""Merge the routed DEF with the cell layouts into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_paths):
    """Return the names of the macros that the LEF files define."""
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF
    # The technology's own LEF list counts from the DEF's folder, so the LEF files are given
    # here by full path. Without the technology LEF the DEF would lose its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = list(args.lef)
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    print(f"reading {args.def_path}")
    layout.read(args.def_path, options)
    top = layout.top_cell()
    print(f"top cell {top.name}, dbu {layout.dbu}")

    # Load the cell layouts
    # Each library is held open until its cells are copied.
    sources = {}
    libraries = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        libraries.append(source)
        for cell in source.each_cell():
            sources.setdefault(cell.name, cell)
        print(f"read {path}: {source.cells()} cells")

    # Replace each cell with its layout
    # Cells that only the DEF made (vias) keep their shapes.
    masters = macro_names(args.lef)
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        if cell.name in sources:
            cell.clear()
            cell.copy_tree(sources[cell.name])
            replaced += 1
        elif allow_empty and allow_empty.fullmatch(cell.name):
            cell.clear()
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    print(f"replaced {replaced} cells from their layouts, left {len(empty)} empty: {' '.join(sorted(empty))}")
    if missing:
        print(f"error: no layout for {' '.join(sorted(missing))}", file=sys.stderr)
        return 1

    # Check that the routing came through
    # A DEF read without the technology LEF still gives wires but loses its vias, and
    # that only with a warning, so the via placements are counted on their own.
    via_cells = {cell.cell_index() for cell in layout.each_cell()
                 if cell.name not in masters and cell.cell_index() != top.cell_index()}
    vias = sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)
    index = layout.find_layer(20, 0)
    wires = 0 if index is None else top.shapes(index).size()
    print(f"{vias} via placements and {wires} M2 shapes in the top cell")
    if vias == 0 or wires == 0:
        print("error: the routing did not come through", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
