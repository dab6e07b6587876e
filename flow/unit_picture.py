"""Unit picture of a placement: every standard cell colored by its top-level unit.

Usage: python unit_picture.py BOXES IMAGE [--width PIXELS] [--title TEXT]

BOXES is the prefix of the files that flow/unit_boxes.tcl writes (BOXES.insts,
BOXES.nets). A cell belongs to the top-level unit that its instance name starts
with (u_step1, u_step2, ...). Synthesis keeps the names of registers and of
the cells it does not create, but names most gates only by a number, so a cell
without a unit name takes the unit of the nearest named cell through the
signal nets (nets of more than FANOUT_LIMIT pins, such as clocks, resets and
scan enable, are not followed). Ties go to the unit that more of the nearest
named cells belong to. The clock tree's buffers, which sit on clock nets only
and reach no named cell, are drawn in black, and any other cell that reaches
no named cell in gray. Spare cells (spare_*) have a color of their own and pass it
to no other cell.
Macros are outlined and named; tap, edge and filler cells are left out.
The picture is drawn with KLayout's layout view and saved as PNG.
"""

import argparse
import collections
import sys

import klayout.db as kdb
import klayout.lay as klay

FANOUT_LIMIT = 64

# Key: label, instance name prefixes, fill color
UNITS = [
    ("step 1: matched filter, profile, peak list", ("u_step1",), 0x1f5fbf),
    ("step 2: secondary codes, group and frame", ("u_step2",), 0x2e9e3e),
    ("step 3: pilot correlator bank", ("u_step3",), 0xe07b10),
    ("sample FIFO and distributor", ("u_smem_fifo", "u_sample_dist"), 0x8e44ad),
    ("command, sequencer, results, resets, gates",
     ("u_cmd_if", "u_seq", "u_res_if", "u_reset_srch", "u_reset_smem", "u_gate_step"), 0xd62728),
    ("spare cells", ("spare_",), 0x00d8e0),
]
UNNAMED_COLOR = 0x9a9a9a
CLOCK_COLOR = 0x101010
CLOCK_PREFIX = "clkbuf"  # the clock tree builder's buffers, on clock nets only
LABEL_SIZE = 2.2  # um, macro names
KEY_SIZE = 3.0  # um, key and title
MACRO_COLOR = 0x303030


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "/") \
                    or name.startswith(prefix + "\\") or (prefix in ("u_gate_step", "spare_") and name.startswith(prefix)):
                return index
    return None


def read_boxes(prefix):
    instances = {}
    with open(prefix + ".insts") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"unit picture: {prefix}.insts line {number} has {len(fields)} fields, not 7")
            name, master, kind = fields[:3]
            box = tuple(float(value) for value in fields[3:])
            instances[name] = (master, kind, box)
    nets = []
    with open(prefix + ".nets") as handle:
        for line in handle:
            names = line.rstrip("\n").split("\t")
            if len(names) <= FANOUT_LIMIT:
                nets.append(names)
    return instances, nets


def assign_units(instances, nets):
    """Unit of every cell: its own name's, or the nearest named cell's through the nets."""
    neighbors = collections.defaultdict(set)
    for names in nets:
        for name in names:
            neighbors[name].update(names)
    unit = {}
    frontier = []
    for name, (_, kind, _) in instances.items():
        if kind == "physical":
            continue
        found = unit_of(name)
        if found is not None:
            unit[name] = found
            # Spares lend their color to no other cell, because their nets are ties and scan chains
            if not name.startswith("spare_"):
                frontier.append(name)
    named = len(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbors[name]:
                if other not in unit and other in instances and instances[other][1] != "physical":
                    votes[other][unit[name]] += 1
        frontier = []
        for name, counter in votes.items():
            best = max(counter.items(), key=lambda item: (item[1], -item[0]))[0]
            unit[name] = best
            frontier.append(name)
    return unit, named


def macro_label(name):
    """Short name of a macro: its memory's instance name without u_ and the unit's prefix."""
    parts = [part for part in name.replace("\\", "").replace("/", ".").split(".") if part != "u_macro"]
    label = parts[-1]
    label = label[2:] if label.startswith("u_") else label
    label = label[3:] if label.startswith("mf_") else label
    return label.replace("_", " ")


def draw(instances, unit, image, width, title):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
    unnamed_layer = layout.layer(9, 0)
    clock_layer = layout.layer(8, 0)
    macro_layer = layout.layer(20, 0)
    outline_layer = layout.layer(21, 0)
    text_layer = layout.layer(30, 0)

    def box(x0, y0, x1, y1):
        return kdb.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000)))

    generator = kdb.TextGenerator.default_generator()

    def label(text, x, y, size, vertical=False, centered=False):
        """Text drawn as polygons of the standard font, size the letters' height in um."""
        region = generator.text(text, layout.dbu, size / 0.8)
        bbox = region.bbox()
        if centered:
            region.move(-bbox.center().x, -bbox.center().y)
        else:
            region.move(0, -bbox.center().y)
        if vertical:
            region.transform(kdb.Trans.R90)
        region.move(int(round(x * 1000)), int(round(y * 1000)))
        top.shapes(text_layer).insert(region)

    counts = collections.Counter()
    x_max = y_max = 0.0
    for name, (_, kind, (x0, y0, x1, y1)) in instances.items():
        x_max, y_max = max(x_max, x1), max(y_max, y1)
        if kind == "macro":
            top.shapes(macro_layer).insert(box(x0, y0, x1, y1))
            label(macro_label(name), (x0 + x1) / 2, (y0 + y1) / 2, LABEL_SIZE,
                  vertical=(x1 - x0) < (y1 - y0), centered=True)
        elif kind == "cell":
            index = unit.get(name)
            if index is None and name.startswith(CLOCK_PREFIX):
                index = "clock"
            counts[index] += 1
            layer = {None: unnamed_layer, "clock": clock_layer}.get(index)
            top.shapes(unit_layers[index] if layer is None else layer).insert(box(x0, y0, x1, y1))

    # Die outline, from the instances' extent rounded out to the core margin
    die = box(0, 0, x_max + 1.08, y_max + 1.08)
    top.shapes(outline_layer).insert(die)

    # Key below the die
    key_y = -6.0
    column = 0.0
    entries = [(label, layer) for (label, _, _), layer in zip(UNITS, unit_layers)]
    entries.append(("clock tree buffers", clock_layer))
    entries.append(("no named cell reached", unnamed_layer))
    entries.append(("SRAM macro, named", macro_layer))
    per_row = 3
    for number, (text, layer) in enumerate(entries):
        row, column = divmod(number, per_row)
        x = column * 110.0
        y = key_y - row * 7.0
        top.shapes(layer).insert(box(x, y - 4.0, x + 4.0, y))
        label(text, x + 6.0, y - 2.0, KEY_SIZE)
    if title:
        label(title, 0.0, y_max + 6.0, KEY_SIZE)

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

    add(unnamed_layer, UNNAMED_COLOR, UNNAMED_COLOR, 0)
    add(clock_layer, CLOCK_COLOR, CLOCK_COLOR, 0)
    for layer, (_, _, color) in zip(unit_layers, UNITS):
        add(layer, color, color, 0)
    add(macro_layer, 0xe8e8e8, MACRO_COLOR, 0, 2)
    add(outline_layer, 0xffffff, 0x000000, 1, 1)
    add(text_layer, 0x000000, 0x000000, 0)
    view.max_hier()
    extent = kdb.DBox(-3.0, key_y - 7.0 * ((len(entries) - 1) // per_row) - 7.0, x_max + 4.0, y_max + 10.0)
    height = int(round(width * extent.height() / extent.width()))
    view.resize(width, height)
    view.zoom_box(extent)
    view.save_image(image, width, height)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("boxes")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    instances, nets = read_boxes(args.boxes)
    cells = sum(1 for _, kind, _ in instances.values() if kind == "cell")
    macros = sum(1 for _, kind, _ in instances.values() if kind == "macro")
    if cells == 0 or macros == 0:
        sys.exit(f"unit picture: {cells} cells and {macros} macros in {args.boxes}.insts")
    unit, named = assign_units(instances, nets)
    counts = draw(instances, unit, args.image, args.width, args.title)
    print(f"unit picture: {cells} cells, {named} named, {macros} macros")
    for index, (label, _, _) in enumerate(UNITS):
        print(f"  {counts[index]:6d}  {label}")
    print(f"  {counts['clock']:6d}  clock tree buffers")
    print(f"  {counts[None]:6d}  no named cell reached")


if __name__ == "__main__":
    main()
