#!/usr/bin/env python3
"""Hand-off view of the spare cells: every spare_* instance of the final DEF with its place, island and clock."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition", help="final DEF")
    parser.add_argument("insertion_list", help="the spare insertion step's list")
    parser.add_argument("out")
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

    rows = sorted(spares.items(), key=lambda item: (int(listed[item[0]]["island"]), item[0]))
    with open(args.out, "w", newline="") as view:
        view.write("# spare cells of srch, written by flow/spare_view.py from the final DEF and the insertion list\n")
        view.write("# x and y are the placed origin of each cell in um, as in the DEF\n")
        writer = csv.writer(view, lineterminator="\n")
        writer.writerow(["instance", "cell", "x", "y", "orientation", "island", "clock"])
        for name, (cell, x, y, orientation) in rows:
            writer.writerow([name, cell, f"{x / units:.3f}", f"{y / units:.3f}", orientation,
                             listed[name]["island"], listed[name]["clock"]])
    islands = len({listed[name]["island"] for name in spares})
    print(f"spare view: {len(rows)} cells in {islands} islands, in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
