"""Stream a routed DEF to GDS with the layouts of its cells from the kit's GDS files."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--block-gds", action="append", default=[],
                        help="GDS of a hardened block, whose own cells come with it")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths are made absolute here, because relative ones count from
    # the DEF's folder, and a LEF that is not found drops its vias or macros.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"expected one top cell in {args.def_file}, found {len(tops)}")
    top = tops[0]

    # cell layouts replace the LEF views
    masters = macro_names(args.lef)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()

    # A block's GDS is read into the layout, so that its standard cells fill
    # the cells of the same name. Its other cells (vias) are renamed first,
    # because the DEF's vias may share their names.
    for path in args.block_gds:
        block = db.Layout()
        block.read(path)
        block_top = block.top_cell()
        for cell in block.each_cell():
            if cell.cell_index() != block_top.cell_index() and cell.name not in masters:
                cell.name = f"{block_top.name}_{cell.name}"
        with tempfile.TemporaryDirectory() as folder:
            renamed = os.path.join(folder, "block.gds")
            block.write(renamed)
            layout.read(renamed)

    library = db.Layout()
    for path in args.gds:
        library.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters or not cell.is_empty():
            continue
        if library.has_cell(cell.name):
            cell.copy_tree(library.cell(cell.name))
            replaced += 1
        elif not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    layout.write(args.out)
    print(f"{args.out}: {replaced} cells from the GDS files, top cell {top.name}")


if __name__ == "__main__":
    main()
