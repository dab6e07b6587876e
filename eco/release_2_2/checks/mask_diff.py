#!/usr/bin/env python3
"""Masks that differ between two GDS files of the block, compared layer by layer."""

import argparse
import collections
import csv
import multiprocessing
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Layer properties name a layer as "19 / 0 M1 drawing"
LAYER_NAME = re.compile(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*)")


class MaskError(Exception):
    pass


# (layer, datatype): (mask, purpose) from the kit's layer properties
def read_layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        match = LAYER_NAME.fullmatch(properties.findtext("name") or "")
        if match:
            names[int(match[1]), int(match[2])] = (match[3], match[4])
    if not names:
        raise MaskError(f"{path}: no layer names")
    return names


def read_layout(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise MaskError(f"{path}: top cells {tops}, not {top_name} alone")
    return layout


def region(layout, layer, store):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(layout.top_cell().begin_shapes_rec(index), store)


def flat_region(layout, layer, window):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(layout.top_cell().begin_shapes_rec_touching(index, window)) & kdb.Region(window)


# Texts of a layer, flat, as (string, x, y) in database units
def texts(layout, layer):
    index = layout.find_layer(*layer)
    found = collections.Counter()
    if index is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[text.string, text.x, text.y] += 1
        shapes.next()
    return found


# The two layouts, read before the worker processes fork so that each shares them
LAYOUTS = {}


# Shapes only in the old and only in the new file on one layer. The hierarchical XOR finds whether they
# differ; the shapes on each side are then counted flat, only in the boxes where the XOR found
# something, because a hierarchical NOT over a whole changed layer took about 40 s.
def compare_layer(layer):
    old, new = LAYOUTS["old"], LAYOUTS["new"]
    store = kdb.DeepShapeStore()
    difference = region(old, layer, store) ^ region(new, layer, store)
    removed = kdb.Region()
    added = kdb.Region()
    place = ""
    if not difference.is_empty():
        windows = kdb.Region([polygon.bbox().enlarged(1, 1) for polygon in difference.each()]).merged()
        for window in windows.each():
            box = window.bbox()
            old_shapes = flat_region(old, layer, box)
            new_shapes = flat_region(new, layer, box)
            removed += old_shapes - new_shapes
            added += new_shapes - old_shapes
        # Shapes read with their properties stay apart in a boolean, so the results are merged to count
        removed, added = removed.merged(), added.merged()
        first = min(((polygon.bbox().left, polygon.bbox().bottom) for polygon in (added + removed).each()), default=None)
        place = f"({first[0] * old.dbu:.3f}, {first[1] * old.dbu:.3f})" if first else ""
    only_old, only_new = removed.count(), added.count()
    old_texts = texts(old, layer)
    new_texts = texts(new, layer)
    texts_old, texts_new = sum((old_texts - new_texts).values()), sum((new_texts - old_texts).values())
    differs = not difference.is_empty() or texts_old > 0 or texts_new > 0
    return layer, differs, only_old, only_new, texts_old, texts_new, place


def compare(args):
    names = read_layer_names(args.layers)
    old = read_layout(args.old, args.top)
    new = read_layout(args.new, args.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise MaskError(f"database units differ: {old.dbu} and {new.dbu} um")
    known = {mask for mask, _ in names.values()}
    unknown = sorted(set(args.open) - known)
    if unknown:
        raise MaskError(f"masks that may change but are not in {args.layers}: {' '.join(unknown)}")

    layers = sorted({(info.layer, info.datatype) for layout in (old, new)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not layers:
        raise MaskError("no layers in either file")
    LAYOUTS.update(old=old, new=new)
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(compare_layer, layers, chunksize=1)

    rows = []
    for layer, differs, only_old, only_new, texts_old, texts_new, place in results:
        mask, purpose = names.get(layer, (f"{layer[0]}/{layer[1]}", "not in the layer properties"))
        rows.append({"layer": layer[0], "datatype": layer[1], "mask": mask, "purpose": purpose,
                     "may_change": "yes" if mask in args.open else "no", "differs": "yes" if differs else "no",
                     "only_old": only_old, "only_new": only_new, "texts_only_old": texts_old,
                     "texts_only_new": texts_new, "first_at_um": place})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the release that is changed")
    parser.add_argument("new", help="GDS of the change")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--open", nargs="+", required=True, help="masks that may change, named as in the layer properties")
    parser.add_argument("--top", default="srch")
    parser.add_argument("--report", required=True, help="CSV with a row for every layer and datatype")
    parser.add_argument("--jobs", type=int, default=4, help="processes, one layer each at a time")
    args = parser.parse_args()

    try:
        rows = compare(args)
    except (MaskError, OSError, ElementTree.ParseError) as error:
        print(f"masks: FAIL: {error}")
        return 1

    changed = [row for row in rows if row["differs"] == "yes"]
    masks = sorted({row["mask"] for row in changed}, key=lambda mask: [row["mask"] for row in rows].index(mask))
    held = [row for row in changed if row["may_change"] == "no"]
    with open(args.report, "w", newline="") as report:
        report.write(f"# masks of {args.top} compared layer by layer, written by checks/mask_diff.py: {args.old} against {args.new}\n")
        writer = csv.DictWriter(report, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
        report.write(f"# masks that change: {' '.join(masks) or 'none'}\n")

    for row in changed:
        print(f"masks: {row['mask']} {row['purpose']} ({row['layer']}/{row['datatype']}): shapes {row['only_old']} only in the "
              f"old file and {row['only_new']} only in the new, texts {row['texts_only_old']} and {row['texts_only_new']}, "
              f"first at {row['first_at_um'] or '-'}{'' if row['may_change'] == 'yes' else ', HELD'}")
    print(f"masks: {len(rows)} layers compared, masks that change: {' '.join(masks) or 'none'}; report in {args.report}")
    if held:
        print(f"masks: FAIL: held masks differ: {' '.join(sorted({row['mask'] for row in held}))}")
        return 1
    print("masks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
