"""Picture of a metal-only change: the spare cells that it uses, its start cells and the wires of the
nets that it changes, over the placement around them.

Usage: python eco3_picture.py --changes CSV --start DEF --eco DEF --lef TECH_LEF --lef CELL_LEF ... IMAGE

A net counts as changed when the change list names it or when its pins or wiring differ between the
two DEFs. New wires are those of the change's DEF that the start DEF lacks, drawn by layer; removed
wires are drawn in gray. The picture is drawn with KLayout's layout view and saved as PNG.
"""

import argparse
import collections
import csv
import hashlib
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

CHANGE_COLUMNS = ["island", "instance", "cell", "pin", "leaves", "joins", "function"]
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
VIA_NAME = re.compile(r"via(\d)_?(\d)", re.I)
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

CELL_COLOR = 0xd0d0d0
SPARE_COLOR = 0x9fe8ec
USED_COLOR = 0xd62728
START_COLOR = 0xf0a020
MACRO_COLOR = 0x303030
REMOVED_COLOR = 0x8c8c8c
VIA_COLOR = 0x000000
WIRE_COLORS = {"M1": 0x1f5fbf, "M2": 0x2e9e3e, "M3": 0x8e44ad, "M4": 0xb8860b}
OTHER_WIRE_COLOR = 0x000000


def plain(name):
    return name.replace("\\", "")


def read_changes(path):
    with open(path, newline="") as table:
        reader = csv.DictReader(line for line in table if not line.startswith("#"))
        if reader.fieldnames != CHANGE_COLUMNS:
            sys.exit(f"eco3 picture: {path}: columns {reader.fieldnames}, not {','.join(CHANGE_COLUMNS)}")
        rows = [{key: plain(value or "") for key, value in row.items()} for row in reader]
    if not rows:
        sys.exit(f"eco3 picture: {path}: no pin changes")
    return rows


# Routing layer widths in um and cell sizes from the LEF files
def read_lefs(paths):
    widths = {}
    sizes = {}
    for path in paths:
        layer = macro = None
        routing = False
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer, routing = words[1], False
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    routing = True
                elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return widths, sizes


# Components {name: (master, x, y, orientation)} in DEF units, and the nets as {name: digest} with the
# text of the nets in keep (every net when keep is None) and of every net whose digest differs from
# the one in compare
def read_def(path, keep=None, compare=None):
    units = None
    components = {}
    digests = {}
    texts = {}
    section = None
    name = None
    lines_of_net = []

    def close():
        if name is None:
            return
        text = " ".join(lines_of_net)
        digest = hashlib.sha1(text.encode()).digest()
        digests[name] = digest
        if (keep is None or name in keep) or (compare is not None and compare.get(name) != digest):
            texts[name] = text

    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith(("END COMPONENTS", "END NETS")):
                close()
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                match = COMPONENT.match(line.strip())
                if match:
                    components[plain(match[1])] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "NETS":
                text = line.strip()
                if text.startswith("- "):
                    close()
                    name = plain(text.split()[1])
                    lines_of_net = [text]
                else:
                    lines_of_net.append(text)
    if units is None or not components or not digests:
        sys.exit(f"eco3 picture: {path}: no UNITS, COMPONENTS or NETS")
    if compare is not None:
        for gone in set(compare) - set(digests):
            texts.setdefault(gone, "")
    return units, components, digests, texts


def pins_of(text):
    head = text.split(" + ")[0]
    return {(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}


# Wire shapes of a net's routing as {layer: [boxes in DEF units]}, vias as {cut name: [points]}, and the
# centre-line length per layer in DEF units
def wires(text, widths, units):
    boxes = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    lengths = collections.Counter()
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    previous = None
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer, previous = tokens[index + 2], None
                index += 3
            else:
                index += 3 if keyword == "SHAPE" else 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer, previous = tokens[index + 1], None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                half = int(round(widths.get(layer, 0.02) * units / 2))
                x0, x1 = sorted((previous[0], x))
                y0, y1 = sorted((previous[1], y))
                boxes[layer].append(kdb.Box(x0 - half, y0 - half, x1 + half, y1 + half))
                lengths[layer] += (x1 - x0) + (y1 - y0)
            previous = (x, y)
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:end])
            boxes[layer].append(kdb.Box(previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))
            index = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token in ("TAPER", "VIRTUAL", ";"):
            index += 1
        else:
            # A via at the last point; the path goes on from it on the via's other layer
            match = VIA_NAME.match(token)
            if match and previous is not None:
                lower, upper = f"M{match[1]}", f"M{match[2]}"
                vias[f"V{match[1]}"].append(previous)
                layer = upper if layer == lower else lower
            index += 1
    return boxes, vias, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("image")
    parser.add_argument("--changes", required=True, help="change list")
    parser.add_argument("--start", required=True, help="final DEF of the release that the change is made on")
    parser.add_argument("--eco", required=True, help="final DEF of the change")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, then cell and macro LEFs")
    parser.add_argument("--margin", type=float, default=4.0, help="um around the change")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    changes = read_changes(args.changes)
    used = {row["instance"] for row in changes if row["instance"].startswith("spare_")}
    starts = {row["instance"] for row in changes if not row["instance"].startswith("spare_")}
    listed_nets = {net for row in changes for net in (row["leaves"], row["joins"]) if net}
    widths, sizes = read_lefs(args.lef)

    units, _, start_digests, _ = read_def(args.start, keep=set())
    units_eco, components, eco_digests, eco_texts = read_def(args.eco, keep=listed_nets, compare=start_digests)
    if units_eco != units:
        sys.exit(f"eco3 picture: DEF units differ ({units} and {units_eco})")
    changed = {name for name in set(start_digests) | set(eco_digests)
               if start_digests.get(name) != eco_digests.get(name)} | listed_nets
    _, _, _, start_texts = read_def(args.start, keep=changed)
    missing = sorted(name for name in used | starts if name not in components)
    if missing:
        sys.exit(f"eco3 picture: {len(missing)} cells of the change list are not in {args.eco}, such as {missing[0]}")

    # New and removed wires per layer, as the difference of the two DEFs' wires of each changed net
    new_wires = collections.defaultdict(kdb.Region)
    removed_wires = collections.defaultdict(kdb.Region)
    new_vias = []
    print(f"eco3 picture: {len(changed)} changed nets")
    for name in sorted(changed):
        before, before_vias, before_lengths = wires(start_texts.get(name, ""), widths, units)
        after, after_vias, after_lengths = wires(eco_texts.get(name, ""), widths, units)
        for layer in set(before) | set(after):
            old_region = kdb.Region(before.get(layer, []))
            new_region = kdb.Region(after.get(layer, []))
            new_wires[layer] += new_region - old_region
            removed_wires[layer] += old_region - new_region
        for cut, points in after_vias.items():
            new_vias += [point for point in points if point not in before_vias.get(cut, [])]
        pins_before, pins_after = pins_of(start_texts.get(name, "")), pins_of(eco_texts.get(name, ""))
        layers = " ".join(f"{layer} {after_lengths[layer] / units:.1f}" for layer in sorted(after_lengths)) or "no wires"
        print(f"  {name}: {len(pins_before)} to {len(pins_after)} pins, {layers} um"
              f" (release before: {sum(before_lengths.values()) / units:.1f} um)")

    # Crop around the used and start cells and the new and removed wires
    area = kdb.Box()
    for name in used | starts:
        master, x, y, _ = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        area += kdb.Box(x, y, x + int(width * units), y + int(height * units))
    for regions in (new_wires, removed_wires):
        for region in regions.values():
            area += region.bbox()
    if area.empty():
        sys.exit("eco3 picture: nothing to draw")
    margin = int(args.margin * units)
    crop = area.enlarged(margin, margin)

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco3")
    layer_of = {}

    def layer(name):
        if name not in layer_of:
            layer_of[name] = layout.layer(len(layer_of) + 1, 0)
        return layer_of[name]

    counts = collections.Counter()
    for name, (master, x, y, orientation) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
        if not box.overlaps(crop) or master.startswith(PHYSICAL):
            continue
        if name in used:
            kind = "used"
        elif name in starts:
            kind = "start"
        elif name.startswith("spare_"):
            kind = "spare"
        elif width > 5.0 and height > 5.0:
            kind = "macro"
        else:
            kind = "cell"
        counts[kind] += 1
        top.shapes(layer(kind)).insert(box & crop)
    # Wires are widened to about two pixels, so that a few short wires still show
    widen = max(1, int(crop.width() / args.width))
    for wire_layer, region in sorted(removed_wires.items()):
        top.shapes(layer("removed")).insert(region.sized(widen) & kdb.Region(crop))
    for wire_layer, region in sorted(new_wires.items()):
        top.shapes(layer(wire_layer)).insert(region.sized(widen) & kdb.Region(crop))
    via_half = max(int(0.012 * units), 2 * widen)
    for x, y in new_vias:
        top.shapes(layer("via")).insert(kdb.Box(x - via_half, y - via_half, x + via_half, y + via_half))

    # Names of the used and start cells, key and title, sized to the crop
    text_size = crop.width() / 90.0
    generator = kdb.TextGenerator.default_generator()

    def label(text, x, y, size=text_size):
        region = generator.text(text, layout.dbu, size * layout.dbu / 0.8)
        region.move(int(x), int(y))
        top.shapes(layer("text")).insert(region)

    for name in sorted(used | starts):
        master, x, y, _ = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        label(name.replace("spare_", ""), x, y + int(height * units) + text_size * 0.2, text_size * 0.6)

    def plural(count, noun):
        return f"{count} {noun}" + ("" if count == 1 else "s")

    entries = [(plural(len(used), "used spare cell"), "used"), (plural(len(starts), "start cell"), "start"),
               ("unused spare cells", "spare"), ("other cells", "cell")]
    entries += [(f"new {name} wires", name) for name in sorted(new_wires) if not new_wires[name].is_empty()]
    entries += [("removed wires", "removed")]
    key_y = crop.bottom - 2 * text_size
    step = crop.width() / 4
    for number, (text, kind) in enumerate(entries):
        x = crop.left + (number % 4) * step
        y = key_y - (number // 4) * 2 * text_size
        top.shapes(layer(kind)).insert(kdb.Box(int(x), int(y - text_size), int(x + text_size), int(y)))
        label(text, x + 1.5 * text_size, y - text_size)
    if args.title:
        label(args.title, crop.left, crop.top + text_size)
    top.shapes(layer("frame")).insert(crop)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("bitmap-oversampling", "2")
    view.show_layout(layout, True)
    view.clear_layers()

    def show(kind, fill, frame, pattern, width_px=1):
        if kind not in layer_of:
            return
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_of[kind]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width_px
        view.insert_layer(view.end_layers(), properties)

    show("cell", CELL_COLOR, 0xa0a0a0, 0)
    show("macro", 0xe8e8e8, MACRO_COLOR, 0, 2)
    show("spare", SPARE_COLOR, 0x40a0a8, 0)
    show("start", START_COLOR, START_COLOR, 0)
    show("used", USED_COLOR, USED_COLOR, 0)
    show("removed", REMOVED_COLOR, REMOVED_COLOR, 2)
    for name in sorted(new_wires):
        show(name, WIRE_COLORS.get(name, OTHER_WIRE_COLOR), WIRE_COLORS.get(name, OTHER_WIRE_COLOR), 0)
    show("via", VIA_COLOR, VIA_COLOR, 0)
    show("frame", 0xffffff, 0x000000, 1)
    show("text", 0x000000, 0x000000, 0)
    view.max_hier()
    rows_of_key = (len(entries) + 3) // 4
    extent = kdb.DBox(crop.left, key_y - (2 * rows_of_key + 1) * text_size, crop.right, crop.top + 3 * text_size)
    extent = extent.enlarged(text_size, text_size).transformed(kdb.DCplxTrans(layout.dbu))
    height = int(round(args.width * extent.height() / extent.width()))
    view.resize(args.width, height)
    view.zoom_box(extent)
    view.save_image(args.image, args.width, height)
    print(f"eco3 picture: {plural(counts['used'], 'used spare')}, {plural(counts['start'], 'start cell')}, "
          f"{plural(counts['spare'], 'other spare')} and {plural(counts['cell'], 'cell')} in {crop.width() / units:.1f} by {crop.height() / units:.1f} um at "
          f"({crop.left / units:.1f}, {crop.bottom / units:.1f}), written to {args.image}")


if __name__ == "__main__":
    main()
