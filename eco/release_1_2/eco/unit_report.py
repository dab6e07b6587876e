"""Added and removed cells of a layout ECO by top-level unit, found as the unit picture finds them.

Usage: python unit_report.py --start BOXES --edited BOXES --start-cells FILE --allow PREFIX... --out REPORT

BOXES are prefixes of the files that flow/unit_boxes.tcl writes, for the start database and the edited
one. A removed cell takes its unit in the start, an added cell in the edited database. The report fails
(exit 1) when a cell of a unit outside the allowed ones is added or removed.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from unit_picture import UNITS, assign_units, read_boxes, unit_of  # noqa: E402


def first_word(line):
    """First element of a Tcl list line, braced or not."""
    line = line.strip()
    if line.startswith("{"):
        return line[1:line.index("}")]
    return line.split()[0]


def logic_cells(instances):
    return {name for name, (_, kind, _) in instances.items() if kind != "physical"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--start-cells", required=True, help="the edit stage's list of start cells")
    parser.add_argument("--allow", action="append", required=True, help="instance name prefix of a unit the fix changes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    allowed = set()
    for prefix in arguments.allow:
        index = unit_of(prefix)
        if index is None:
            sys.exit(f"unit report: {prefix} is no unit of the picture")
        allowed.add(index)

    start_instances, start_nets = read_boxes(arguments.start)
    edited_instances, edited_nets = read_boxes(arguments.edited)
    with open(arguments.start_cells) as handle:
        start_names = {first_word(line).replace("\\", "") for line in handle if line.strip()}
    if not start_names:
        sys.exit("unit report: no start cells read")
    start_cells = logic_cells(start_instances)
    edited_cells = logic_cells(edited_instances)

    def plain(name):
        return name.replace("\\", "")

    removed = sorted(name for name in start_cells if name not in edited_cells and plain(name) in start_names)
    added = sorted(name for name in edited_cells if plain(name) not in start_names)
    start_units, _ = assign_units(start_instances, start_nets)
    edited_units, _ = assign_units(edited_instances, edited_nets)

    def label(index):
        return "no unit" if index is None else UNITS[index][0]

    counts = collections.defaultdict(lambda: [0, 0])
    outside = []
    lines = []
    for change, names, units, instances in (("added", added, edited_units, edited_instances),
                                            ("removed", removed, start_units, start_instances)):
        for name in names:
            index = units.get(name)
            counts[index][0 if change == "added" else 1] += 1
            lines.append(f"{change}\t{name}\t{instances[name][0]}\t{label(index)}")
            if index not in allowed:
                outside.append(f"{change} {name} ({label(index)})")

    with open(arguments.out, "w") as handle:
        handle.write("unit\tadded\tremoved\n")
        for index, (plus, minus) in sorted(counts.items(), key=lambda item: -1 if item[0] is None else item[0]):
            handle.write(f"{label(index)}\t{plus}\t{minus}\n")
        handle.write("\n" + "\n".join(lines) + "\n")
    for index, (plus, minus) in sorted(counts.items(), key=lambda item: -1 if item[0] is None else item[0]):
        print(f"unit report: {label(index)}: {plus} added, {minus} removed")
    if not added and not removed:
        sys.exit("unit report: no cell added or removed, which an ECO cannot be")
    if outside:
        print(f"unit report: FAIL, {len(outside)} cells outside the units of the fix, first {outside[0]}")
        return 1
    print("unit report: PASS, every added and removed cell lies in the units of the fix")
    return 0


if __name__ == "__main__":
    sys.exit(main())
