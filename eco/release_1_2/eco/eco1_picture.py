"""Picture of the ECO: the final placement in gray, the ECO's new cells in red and the places of the
cells that it removed in blue.

Usage: python eco1_picture.py BOXES CELL_REPORT START_CELLS IMAGE [--width PIXELS] [--title TEXT]

BOXES is the prefix of the files that flow/unit_boxes.tcl writes for the ECO's final DEF. CELL_REPORT
and START_CELLS are the ECO's eco1_cells.rpt and eco1_start_cells.txt. The picture is drawn with
KLayout's layout view and saved as PNG.
"""

import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from unit_picture import macro_label, read_boxes  # noqa: E402

START_COLOR = 0xc8c8c8
ADDED_COLOR = 0xd62728
REMOVED_COLOR = 0x1f5fbf
MACRO_COLOR = 0x303030
LABEL_SIZE = 2.2
KEY_SIZE = 3.0
DBU_PER_UM = 1000
ROW_HEIGHT = 0.27


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("boxes")
    parser.add_argument("cell_report")
    parser.add_argument("start_cells")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--title", default="")
    parser.add_argument("--eco", default="ECO 1", help="name of the ECO in the key")
    parser.add_argument("--start", default="release 1.0", help="name of the start database in the key")
    args = parser.parse_args()

    instances, _ = read_boxes(args.boxes)
    added, removed = set(), set()
    with open(args.cell_report) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "added":
                added.add(plain(fields[1]))
            elif fields[0] == "removed":
                removed.add(plain(fields[1]))
    removed_places = []
    with open(args.start_cells) as handle:
        for line in handle:
            # name master x y status, Tcl list quoting around names with brackets
            text = line.strip()
            if text.startswith("{"):
                name, rest = text[1:].split("} ", 1)
            else:
                name, rest = text.split(" ", 1)
            if plain(name) in removed:
                _, x, y, _ = rest.split()
                removed_places.append((int(x) / DBU_PER_UM, int(y) / DBU_PER_UM))
    if len(removed_places) != len(removed):
        sys.exit(f"eco1 picture: {len(removed_places)} of {len(removed)} removed cells found in {args.start_cells}")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco1")
    start_layer = layout.layer(1, 0)
    added_layer = layout.layer(2, 0)
    removed_layer = layout.layer(3, 0)
    macro_layer = layout.layer(4, 0)
    outline_layer = layout.layer(5, 0)
    text_layer = layout.layer(6, 0)
    generator = kdb.TextGenerator.default_generator()

    def box(x0, y0, x1, y1):
        return kdb.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000)))

    def label(text, x, y, size, vertical=False, centered=False):
        region = generator.text(text, layout.dbu, size / 0.8)
        bbox = region.bbox()
        region.move(-bbox.center().x if centered else 0, -bbox.center().y)
        if vertical:
            region.transform(kdb.Trans.R90)
        region.move(int(round(x * 1000)), int(round(y * 1000)))
        top.shapes(text_layer).insert(region)

    x_max = y_max = 0.0
    found = 0
    for name, (_, kind, (x0, y0, x1, y1)) in instances.items():
        x_max, y_max = max(x_max, x1), max(y_max, y1)
        if kind == "macro":
            top.shapes(macro_layer).insert(box(x0, y0, x1, y1))
            label(macro_label(name), (x0 + x1) / 2, (y0 + y1) / 2, LABEL_SIZE, vertical=(x1 - x0) < (y1 - y0),
                  centered=True)
        elif kind == "cell":
            new = plain(name) in added
            found += new
            # New cells are drawn at least a row high and wide, so that single cells show
            if new:
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                half = max(ROW_HEIGHT, (x1 - x0) / 2)
                top.shapes(added_layer).insert(box(cx - half, cy - half, cx + half, cy + half))
            else:
                top.shapes(start_layer).insert(box(x0, y0, x1, y1))
    if found != len(added):
        sys.exit(f"eco1 picture: {found} of {len(added)} added cells found in {args.boxes}.insts")
    for x, y in removed_places:
        top.shapes(removed_layer).insert(box(x - 0.2, y - 0.2, x + 0.6, y + 0.6))
    top.shapes(outline_layer).insert(box(0, 0, x_max + 1.08, y_max + 1.08))

    key_y = -6.0
    entries = [(f"{args.eco}: {len(added)} new cells", added_layer), (f"{len(removed)} removed cells", removed_layer),
               (f"{args.start} cells", start_layer), ("SRAM macro", macro_layer)]
    for number, (text, layer) in enumerate(entries):
        x = number * 80.0
        top.shapes(layer).insert(box(x, key_y - 4.0, x + 4.0, key_y))
        label(text, x + 6.0, key_y - 2.0, KEY_SIZE)
    if args.title:
        label(args.title, 0.0, y_max + 6.0, KEY_SIZE)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("bitmap-oversampling", "2")
    view.show_layout(layout, True)
    view.clear_layers()

    def add(layer, color, frame, pattern, width_px=1):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = color
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width_px
        view.insert_layer(view.end_layers(), properties)

    add(start_layer, START_COLOR, START_COLOR, 0)
    add(macro_layer, 0xe8e8e8, MACRO_COLOR, 0, 2)
    add(removed_layer, REMOVED_COLOR, REMOVED_COLOR, 0)
    add(added_layer, ADDED_COLOR, ADDED_COLOR, 0)
    add(outline_layer, 0xffffff, 0x000000, 1, 1)
    add(text_layer, 0x000000, 0x000000, 0)
    view.max_hier()
    extent = kdb.DBox(-3.0, key_y - 7.0, x_max + 4.0, y_max + 10.0)
    height = int(round(args.width * extent.height() / extent.width()))
    view.resize(args.width, height)
    view.zoom_box(extent)
    view.save_image(args.image, args.width, height)
    print(f"eco1 picture: {len(added)} added and {len(removed)} removed cells drawn")


if __name__ == "__main__":
    main()
