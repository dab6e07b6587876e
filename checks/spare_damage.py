#!/usr/bin/env python3
"""Damaged copies of the final DEF for the spare rows of the targets check.

    spare_damage.py move --def FINAL.def --list INSERTION.csv --out PREFIX [--instance NAME]
    spare_damage.py remove --def FINAL.def --list INSERTION.csv --out PREFIX --cell PATTERN
    spare_damage.py rewire --def FINAL.def --list INSERTION.csv --changes CHANGES.csv --out PREFIX
    spare_damage.py unlist --def FINAL.def --list INSERTION.csv --changes CHANGES.csv --out PREFIX

Each writes PREFIX.def, PREFIX.csv and PREFIX.expect, a pattern of the targets check's output that
shows the damage found. "move" shifts one spare cell by 20 um and copies the list. "remove" takes
out every island whose place lies within 40 um (straight, so within any longer path too) of the one
standard cell that PATTERN matches, with their nets' connections, and drops those islands from the
list, so that the islands row cannot see it and the reach row must find a cell with no island.
"rewire" and "unlist" also write PREFIX.changes.csv, for the used spares' row. "rewire" moves the
first input of a free gate in the first used island from its tie net to the net that the change list's
first spare output joins. "unlist" leaves out that output's row and links PREFIX.def to the DEF.
"""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys

MOVE_DISTANCE = 20.0
REMOVE_RADIUS = 40.0
# Largest distance from a cell's origin to its centre among the kit's logic cells (2.6 um wide at
# most), added so that the radius holds from the cell's centre
ORIGIN_MARGIN = 1.5

COMPONENT = re.compile(r"(\s*-\s+)(\S+)(\s+)(\S+)(.*\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DamageError(Exception):
    pass


def read_list(path):
    with open(path, newline="") as table:
        first = table.readline()
        rows = list(csv.DictReader(table))
    if not rows:
        raise DamageError(f"{path}: no spare cells listed")
    return first, rows


def write_list(path, first, rows):
    with open(path, "w", newline="") as table:
        table.write(first)
        writer = csv.DictWriter(table, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_lines(path):
    with open(path) as source:
        lines = source.readlines()
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "END") and len(words) > 1:
            key = " ".join(words[:2]) if words[0] == "END" else words[0]
            sections[key] = number
    for key in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS", "END DESIGN"):
        if key not in sections:
            raise DamageError(f"{path}: no {key}")
    return lines, sections


def components(lines, sections):
    found = {}
    for number in range(sections["COMPONENTS"] + 1, sections["END COMPONENTS"]):
        match = COMPONENT.match(lines[number])
        if match:
            found[match.group(2)] = (number, match)
    return found


def move(lines, sections, rows, instance):
    if instance is None:
        gates = [row for row in rows if not row["clock"]]
        if not gates:
            raise DamageError("no spare gate in the list")
        instance = min(gates, key=lambda row: int(row["island"]))["instance"]
    units = next((int(line.split()[3]) for line in lines[:sections["COMPONENTS"]]
                  if line.startswith("UNITS DISTANCE MICRONS")), None)
    die = next((list(map(int, re.findall(r"-?\d+", line))) for line in lines[:sections["COMPONENTS"]]
                if line.startswith("DIEAREA")), None)
    if units is None or die is None:
        raise DamageError("no UNITS or DIEAREA")
    placed = components(lines, sections)
    if instance not in placed:
        raise DamageError(f"{instance} is not placed in the DEF")
    number, match = placed[instance]
    x = int(match.group(6))
    step = round(MOVE_DISTANCE * units)
    x = x + step if x + step + ORIGIN_MARGIN * units < die[2] else x - step
    lines[number] = f"{match.group(1)}{instance}{match.group(3)}{match.group(4)}{match.group(5)}{x}" \
                    f"{match.group(7)}{match.group(8)}{match.group(9)}\n"
    island = next((row["island"] for row in rows if row["instance"] == instance), None)
    if island is None:
        raise DamageError(f"{instance} is not in the list")
    expect = f"^targets: spare_islands: island {island}: {instance} at .* um from its place$"
    return f"{instance} moved {MOVE_DISTANCE:g} um to x {x / units:.3f}", expect


# Net statements: name -> [first line, last line, connections]
def nets(lines, sections):
    found = {}
    number = sections["NETS"] + 1
    end = sections["END NETS"]
    while number < end:
        line = lines[number]
        if not line.lstrip().startswith("- "):
            raise DamageError(f"line {number + 1}: unparsed line in NETS: {line.strip()[:60]}")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                raise DamageError(f"line {first + 1}: net statement without an end")
        text = "".join(lines[first:number + 1])
        name = text.split()[1]
        found[name] = [first, number, CONNECTION.findall(split_net(text)[0])]
        number += 1
    return found


# A net statement's connections, and the rest from its first "+" or ";" on
def split_net(text):
    parts = text.split(None, 2)
    body = parts[2] if len(parts) > 2 else ""
    ends = [position for position in (body.find("+"), body.find(";")) if position >= 0]
    end = min(ends) if ends else len(body)
    return body[:end], body[end:] or ";\n"


def rebuild(lines, first, last, name, connections):
    rest = split_net("".join(lines[first:last + 1]))[1]
    joined = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
    return [f"    - {name} {joined}\n      {rest}" if rest.startswith("+") else f"    - {name} {joined} {rest}"]


def remove(lines, sections, rows, pattern):
    placed = components(lines, sections)
    matches = [name for name in placed if fnmatch.fnmatchcase(name, pattern) and not name.startswith("spare_")]
    if len(matches) != 1:
        raise DamageError(f"{pattern} matches {len(matches)} placed cells, not one")
    cell = matches[0]
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    match = placed[cell][1]
    x, y = int(match.group(6)) / units, int(match.group(8)) / units

    # Islands within the radius of the cell
    places = {}
    for row in rows:
        places[row["island"]] = (float(row["place_x"]), float(row["place_y"]))
    near = {island for island, place in places.items()
            if math.dist(place, (x, y)) <= REMOVE_RADIUS + ORIGIN_MARGIN}
    if not near:
        raise DamageError(f"no island within {REMOVE_RADIUS:g} um of {cell}")
    doomed = {row["instance"] for row in rows if row["island"] in near}
    missing = sorted(doomed - set(placed))
    if missing:
        raise DamageError(f"{len(missing)} listed cells of the islands near {cell} are not in the DEF, such as {missing[0]}")

    # Connections: the removed cells' pins come off their nets. A removed flop's scan input net takes
    # over the loads of its output net, so that the chain stays whole, and emptied nets go.
    statements = nets(lines, sections)
    pin_net = {}
    connections = {}
    for name, (first, last, found) in statements.items():
        connections[name] = list(found)
        for inst, pin in found:
            pin_net[inst, pin] = name
    for inst in sorted(doomed):
        scan_in = pin_net.get((inst, "SI"))
        scan_out = pin_net.get((inst, "QN"))
        if scan_in is not None and scan_out is not None and scan_in != scan_out:
            for other in connections[scan_out]:
                if other[0] != inst:
                    connections[scan_in].append(other)
                    pin_net[other] = scan_in
            connections[scan_out] = []
    changed = set()
    for name, found in connections.items():
        kept = [connection for connection in found if connection[0] not in doomed]
        if kept != statements[name][2]:
            changed.add(name)
        connections[name] = kept

    output = []
    for number in range(sections["COMPONENTS"] + 1):
        output.append(lines[number])
    kept_components = 0
    for number in range(sections["COMPONENTS"] + 1, sections["END COMPONENTS"]):
        name = lines[number].split()[1] if lines[number].split()[:1] == ["-"] else None
        if name in doomed:
            if not lines[number].rstrip().endswith(";"):
                raise DamageError(f"line {number + 1}: {name} takes more than one line")
            continue
        output.append(lines[number])
        kept_components += 1
    output[sections["COMPONENTS"]] = f"COMPONENTS {kept_components} ;\n"
    output.extend(lines[sections["END COMPONENTS"]:sections["NETS"]])
    net_header = len(output)
    output.append(None)
    kept_nets = 0
    for name, (first, last, found) in statements.items():
        if name not in changed:
            output.extend(lines[first:last + 1])
            kept_nets += 1
        elif connections[name]:
            output.extend(rebuild(lines, first, last, name, connections[name]))
            kept_nets += 1
    output[net_header] = f"NETS {kept_nets} ;\n"
    output.extend(lines[sections["END NETS"]:])
    lines[:] = output
    rows[:] = [row for row in rows if row["island"] not in near]
    expect = "^targets: spare_reach .* with 0, .* FAIL$"
    return (f"{len(near)} islands ({len(doomed)} cells) within {REMOVE_RADIUS:g} um of {cell} at "
            f"({x:.1f}, {y:.1f}) taken out: {' '.join(sorted(near, key=int))}"), expect


# Change list: its comment lines, header and rows
def read_changes(path):
    with open(path, newline="") as table:
        lines = table.readlines()
    comments = [line for line in lines if line.startswith("#")]
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if not rows:
        raise DamageError(f"{path}: no changes listed")
    return comments, rows


def write_changes(path, comments, rows):
    with open(path, "w", newline="") as table:
        table.writelines(comments)
        writer = csv.DictWriter(table, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def first_spare_output(changes):
    for row in changes:
        if row["instance"].startswith("spare_") and not row["leaves"] and row["joins"]:
            return row
    raise DamageError("no spare output in the change list")


def rewire(lines, sections, rows, changes):
    output = first_spare_output(changes)
    island = output["island"]
    used = {row["instance"] for row in changes}
    free = [row["instance"] for row in rows
            if row["island"] == island and not row["clock"] and row["instance"] not in used
            and not re.search(r"_tie(hi|lo)_", row["instance"])]
    if not free:
        raise DamageError(f"no free gate in island {island}")
    instance = free[0]
    ties = (f"spare_{island}_low", f"spare_{island}_high")
    statements = nets(lines, sections)
    tie = next((name for name in ties if name in statements
                and any(inst == instance for inst, _ in statements[name][2])), None)
    if tie is None or output["joins"] not in statements:
        raise DamageError(f"{instance} is on no tie net of island {island}, or {output['joins']} is not in the DEF")
    pin = next(pin for inst, pin in statements[tie][2] if inst == instance)

    # Later statements first, so that the earlier one's line numbers hold
    target = output["joins"]
    edits = {tie: [connection for connection in statements[tie][2] if connection != (instance, pin)],
             target: statements[target][2] + [(instance, pin)]}
    for name in sorted(edits, key=lambda name: statements[name][0], reverse=True):
        first, last, _ = statements[name]
        lines[first:last + 1] = rebuild(lines, first, last, name, edits[name])
    expect = f"^targets: spare_used: {instance} {pin} on {target}, no tie net of island {island}, not listed$"
    return f"{instance} {pin} moved from {tie} to {target}", expect


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("damage", choices=("move", "remove", "rewire", "unlist"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--changes", help="change list of a metal-only ECO, for rewire and unlist")
    parser.add_argument("--out", required=True, help="prefix of the damaged DEF and list")
    parser.add_argument("--instance", help="spare cell to move; the first listed gate by default")
    parser.add_argument("--cell", help="pattern of the standard cell whose islands are taken out")
    args = parser.parse_args()
    try:
        first, rows = read_list(args.list)
        if args.damage in ("rewire", "unlist"):
            if not args.changes:
                raise DamageError(f"{args.damage} needs --changes")
            comments, changes = read_changes(args.changes)
        if args.damage == "unlist":
            output = first_spare_output(changes)
            changes.remove(output)
            summary = f"{output['instance']} {output['pin']} to {output['joins']} left out of the change list"
            expect = f"^targets: spare_used: {output['instance']} {output['pin']} drives {output['joins']}, not listed$"
            if os.path.lexists(f"{args.out}.def"):
                os.remove(f"{args.out}.def")
            os.symlink(os.path.abspath(args.def_file), f"{args.out}.def")
        else:
            lines, sections = read_lines(args.def_file)
            if args.damage == "move":
                summary, expect = move(lines, sections, rows, args.instance)
            elif args.damage == "rewire":
                summary, expect = rewire(lines, sections, rows, changes)
            else:
                if not args.cell:
                    raise DamageError("remove needs --cell")
                summary, expect = remove(lines, sections, rows, args.cell)
            with open(f"{args.out}.def", "w") as damaged:
                damaged.writelines(lines)
        if args.damage in ("rewire", "unlist"):
            write_changes(f"{args.out}.changes.csv", comments, changes)
        write_list(f"{args.out}.csv", first, rows)
        with open(f"{args.out}.expect", "w") as pattern:
            pattern.write(expect + "\n")
    except (DamageError, OSError, KeyError, ValueError) as error:
        print(f"spare damage: FAIL: {error}")
        return 1
    print(f"spare damage: {summary}, in {args.out}.def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
