#!/usr/bin/env python3
"""Hand-off view of the spare cells: every spare_* instance of the final DEF with its place, island and clock,
and with a change list, whether a metal-only change wires it in."""

import argparse
import csv
import re
import sys

PLACEMENT = re.compile(r"-\s+(spare_\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_spares(path):
    units = None
    spares = {}
    in_components = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- spare_"):
                match = PLACEMENT.match(line.strip())
                if not match:
                    sys.exit(f"spare view: {path}:{number}: spare cell not placed or unparsed: {line.strip()[:60]}")
                name, cell, x, y, orientation = match.groups()
                spares[name] = (cell, int(x), int(y), orientation)
    if units is None or not in_components:
        sys.exit(f"spare view: {path}: no UNITS or COMPONENTS")
    return units, spares


# Spares that a change list wires in. Its rows are pin changes (island, instance, cell, pin, leaves,
# joins, function), and an instance that is not a spare is a start cell, which the view leaves out.
CHANGE_COLUMNS = ["island", "instance", "cell", "pin", "leaves", "joins", "function"]


def read_changes(path, spares, listed):
    with open(path, newline="") as table:
        reader = csv.DictReader(line for line in table if not line.startswith("#"))
        if reader.fieldnames != CHANGE_COLUMNS:
            sys.exit(f"spare view: {path}: columns {reader.fieldnames}, not {','.join(CHANGE_COLUMNS)}")
        rows = list(reader)
    if not rows:
        sys.exit(f"spare view: {path}: no pin changes")
    used = set()
    for number, row in enumerate(rows, 1):
        if None in row or None in row.values():
            sys.exit(f"spare view: {path}: row {number} has not six fields")
        name = row["instance"].replace("\\", "")
        if not name.startswith("spare_"):
            continue
        if name not in spares:
            sys.exit(f"spare view: {path}: row {number}: {name} is no spare cell of the DEF")
        if row["cell"] != spares[name][0] or row["island"] != listed[name]["island"]:
            sys.exit(f"spare view: {path}: row {number}: {name} listed as {row['cell']} in island {row['island']}, "
                     f"DEF {spares[name][0]} in island {listed[name]['island']}")
        used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition", help="final DEF")
    parser.add_argument("insertion_list", help="the spare insertion step's list")
    parser.add_argument("out")
    parser.add_argument("--changes", help="change list of a metal-only change, which adds the used column")
    args = parser.parse_args()

    units, spares = read_spares(args.definition)
    if not spares:
        sys.exit(f"spare view: no spare cells in {args.definition}")
    with open(args.insertion_list, newline="") as table:
        table.readline()
        listed = {row["instance"]: row for row in csv.DictReader(table)}
    unlisted = sorted(name for name in spares if name not in listed)
    if unlisted:
        sys.exit(f"spare view: {len(unlisted)} spare cells of the DEF are not in {args.insertion_list}, such as {unlisted[0]}")
    used = read_changes(args.changes, spares, listed) if args.changes else None

    rows = sorted(spares.items(), key=lambda item: (int(listed[item[0]]["island"]), item[0]))
    with open(args.out, "w", newline="") as view:
        if used is None:
            view.write("# spare cells of srch, written by flow/spare_view.py from the final DEF and the insertion list\n")
        else:
            view.write("# spare cells of srch, written by flow/spare_view.py from the final DEF, the insertion list "
                       f"and the change list {args.changes}\n")
            view.write("# used is yes for a spare that the change list wires in\n")
        view.write("# x and y are the placed origin of each cell in um, as in the DEF\n")
        writer = csv.writer(view, lineterminator="\n")
        writer.writerow(["instance", "cell", "x", "y", "orientation", "island", "clock"] + (["used"] if used is not None else []))
        for name, (cell, x, y, orientation) in rows:
            row = [name, cell, f"{x / units:.3f}", f"{y / units:.3f}", orientation, listed[name]["island"], listed[name]["clock"]]
            if used is not None:
                row.append("yes" if name in used else "no")
            writer.writerow(row)
    islands = len({listed[name]["island"] for name in spares})
    marked = "" if used is None else f", {len(used)} used in {len({listed[name]['island'] for name in used})} islands"
    print(f"spare view: {len(rows)} cells in {islands} islands{marked}, in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
