"""Stream the final DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__, fromfile_prefix_chars="@")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    # The LEFs are given by full path, because the technology file finds its own relative to the DEF
    # and a DEF streamed from elsewhere would lose its vias with only a warning.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells come in with their LEF views; these are emptied so the kit's layouts replace them.
    # Via cells made from the DEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    black_boxes = [name for name in empty if allowed and allowed.fullmatch(name)]
    missing = [name for name in empty if name not in black_boxes]
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}")

    # Only the design's own hierarchy is written, not the unused cells of the kit's libraries
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"merge_gds: {args.out} with {len(used)} cell types, black boxes: {' '.join(black_boxes) or 'none'}")


if __name__ == "__main__":
    main()
