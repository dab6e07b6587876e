#!/usr/bin/env python3
"""Spare rows of the targets check: islands, spare flops and reach, from the final DEF.

Prints one tab-separated line per row (row, name, limit, measured, verdict) and detail lines
after them. Whatever cannot be read fails the rows as not measured.
"""

import argparse
import csv
import heapq
import math
import re
import sys
from pathlib import Path

import numpy as np

# Islands
PLACE_TOLERANCE = 8.0
LIST_HEADER = ["island", "instance", "cell", "place_x", "place_y", "clock"]
CLOCK_PORTS = ("clk_srch", "clk_smem")

# Change list of a metal-only ECO
CHANGE_HEADER = ["island", "instance", "cell", "pin", "leaves", "joins", "function"]
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
# Spare flop pins that belong to the scan chain and the clock tree, checked by the flop row
FLOP_CHAIN_PINS = ("CLK", "SI", "SE")

# Reach: at least this many whole islands within this path length of every standard cell
REACH_ISLANDS = 3
REACH_LIMIT = 40.0
GRID_PITCH = 0.5
# Moves of the 16-neighbour grid; their mirror images are added below
BASE_MOVES = ((1, 0), (1, 1), (2, 1))

# Cell roles by the kit's cell names
ROLE_PATTERNS = (
    ("buffer", re.compile(r"(BUF|HB\d)x")),
    ("inverter", re.compile(r"(INV|CKINVDC)x")),
    ("clock gate", re.compile(r"ICGx")),
    ("latch", re.compile(r"D[HL]Lx")),
)

DETAIL_LIMIT = 20

LIMITS = {
    "spare_islands": f"whole, within {PLACE_TOLERANCE:g} um",
    "spare_flops": "planned clock, chained",
    "spare_reach": f"{REACH_ISLANDS} islands in {REACH_LIMIT:g} um",
    "spare_cells": "counted apart",
    "spare_used": "as the change list",
}


class SpareError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = ""
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT"]


# LEF: every MACRO with its CLASS, SIZE and pins, and the size of every SITE
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        properties = False
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if keyword == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif keyword == "SITE" and master is None:
                    site = words[1]
                elif keyword == "END" and len(words) > 1:
                    if master is not None and words[1] == master.name:
                        master = None
                    elif words[1] == site:
                        site = None
                    elif pin is not None and words[1] == pin:
                        pin = None
                elif keyword == "SIZE":
                    width, height = float(words[1]), float(words[3])
                    if master is not None:
                        master.width, master.height = width, height
                    elif site is not None:
                        sites[site] = (width, height)
                elif keyword == "CLASS" and master is not None and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "PIN" and master is not None:
                    pin = words[1]
                    master.pins[pin] = ("", "")
                elif keyword == "DIRECTION" and pin is not None:
                    master.pins[pin] = (words[1], master.pins[pin][1])
                elif keyword == "USE" and pin is not None:
                    master.pins[pin] = (master.pins[pin][0], words[1])
    incomplete = [name for name, master in masters.items() if master.width is None or not master.kind]
    if incomplete:
        raise SpareError(f"LEF masters without SIZE or CLASS: {' '.join(incomplete[:5])}")
    if not masters:
        raise SpareError("no LEF masters")
    return masters, sites


class Layout:
    """What the checks need of a DEF: units, rows, components, port directions and net connections."""

    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "DIEAREA",
                     "TRACKS", "GCELLGRID")


def read_def(path):
    layout = Layout()
    section = None
    expected = {}
    statement = ""
    in_connections = False
    net = None
    finished = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                if words[0] in SECTIONS:
                    section = words[0]
                    if section in ("COMPONENTS", "PINS", "NETS"):
                        expected[section] = int(words[1])
                elif words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "ROW":
                    match = ROW.match(stripped)
                    if not match:
                        raise SpareError(f"{path}:{number}: unparsed line: {stripped[:60]}")
                    site, x, y, count_x, count_y, step_x, step_y = match.groups()
                    layout.rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
                elif words[:2] == ["END", "DESIGN"]:
                    finished = True
                elif words[0] not in HEADER_STATEMENTS:
                    raise SpareError(f"{path}:{number}: unparsed line: {stripped[:60]}")
                continue
            if stripped == f"END {section}":
                if statement:
                    raise SpareError(f"{path}:{number}: statement left open before END {section}")
                section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                statement = f"{statement} {stripped}" if statement else stripped
                if not statement.endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "COMPONENTS":
                    match = COMPONENT.match(text)
                    if not match:
                        raise SpareError(f"{path}:{number}: unparsed component: {text[:60]}")
                    name, master, rest = match.groups()
                    placement = PLACEMENT.search(rest)
                    if placement:
                        status, x, y, orientation = placement.groups()
                        layout.components[name] = (master, status, int(x), int(y), orientation)
                    else:
                        layout.components[name] = (master, "UNPLACED", 0, 0, "N")
                else:
                    words = text.split()
                    if len(words) < 2 or words[0] != "-":
                        raise SpareError(f"{path}:{number}: unparsed pin: {text[:60]}")
                    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
                    layout.ports[words[1]] = direction.group(1) if direction else ""
            elif section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = words[1]
                    if net in layout.nets:
                        raise SpareError(f"{path}:{number}: net {net} twice")
                    layout.nets[net] = []
                    in_connections = True
                    body = words[2] if len(words) > 2 else ""
                elif net is None:
                    raise SpareError(f"{path}:{number}: unparsed line in NETS: {stripped[:60]}")
                else:
                    body = stripped
                if in_connections:
                    end = len(body)
                    for mark in ("+", ";"):
                        position = body.find(mark)
                        if position >= 0 and position < end:
                            end = position
                            in_connections = False
                    for inst, pin in CONNECTION.findall(body[:end]):
                        layout.nets[net].append((inst, pin))
                        layout.pin_net[inst, pin] = net
    if not finished:
        raise SpareError(f"{path}: no END DESIGN, so the file is cut short")
    if layout.units is None or not layout.rows:
        raise SpareError(f"{path}: no UNITS or no ROW")
    counts = {"COMPONENTS": len(layout.components), "PINS": len(layout.ports), "NETS": len(layout.nets)}
    for section, count in counts.items():
        if expected.get(section) != count:
            raise SpareError(f"{path}: {section} says {expected.get(section)}, {count} read")
    return layout


# Insertion list: {island: {"place": (x, y), "cells": [(instance, cell, clock)]}}
def read_list(path):
    islands = {}
    instances = set()
    with open(path, newline="") as table:
        first = table.readline()
        if not first.startswith("# spare insertion list"):
            raise SpareError(f"{path}: the first line does not name the insertion list")
        reader = csv.reader(table)
        header = next(reader, None)
        if header != LIST_HEADER:
            raise SpareError(f"{path}: header {header}, not {','.join(LIST_HEADER)}")
        for number, row in enumerate(reader, 3):
            if len(row) != len(LIST_HEADER):
                raise SpareError(f"{path}:{number}: unparsed line: {','.join(row)[:60]}")
            island, instance, cell, place_x, place_y, clock = (field.strip() for field in row)
            try:
                place = (float(place_x), float(place_y))
            except ValueError:
                raise SpareError(f"{path}:{number}: unparsed place {place_x},{place_y}") from None
            if not re.fullmatch(r"\d+", island) or not instance.startswith(f"spare_{island}_"):
                raise SpareError(f"{path}:{number}: instance {instance} does not name island {island}")
            if clock not in ("",) + CLOCK_PORTS:
                raise SpareError(f"{path}:{number}: clock {clock} is not a clock port")
            if instance in instances:
                raise SpareError(f"{path}:{number}: {instance} listed twice")
            instances.add(instance)
            entry = islands.setdefault(int(island), {"place": place, "cells": []})
            if entry["place"] != place:
                raise SpareError(f"{path}:{number}: island {island} has two places")
            entry["cells"].append((instance, cell, clock))
    if not islands:
        raise SpareError(f"{path}: no spare cells listed")
    return islands


# Change list: [(island or None, instance, cell, pin, leaves, joins)], one row a pin. The island is
# None for a start cell, whose output moves to a new net.
def read_changes(path, islands):
    listed = {instance: (island, cell) for island, entry in islands.items() for instance, cell, _ in entry["cells"]}
    changes = []
    pins = set()
    with open(path, newline="") as table:
        lines = list(table)
    comments = 0
    while comments < len(lines) and lines[comments].startswith("#"):
        comments += 1
    if not comments or "change list" not in lines[0]:
        raise SpareError(f"{path}: the first line does not name a change list")
    reader = csv.reader(lines[comments:])
    header = next(reader, None)
    if header != CHANGE_HEADER:
        raise SpareError(f"{path}: header {header}, not {','.join(CHANGE_HEADER)}")
    for number, row in enumerate(reader, comments + 2):
        if len(row) != len(CHANGE_HEADER):
            raise SpareError(f"{path}:{number}: unparsed line: {','.join(row)[:60]}")
        island, instance, cell, pin, leaves, joins = (field.strip() for field in row[:6])
        if (instance, pin) in pins:
            raise SpareError(f"{path}:{number}: {instance} {pin} listed twice")
        pins.add((instance, pin))
        name = SPARE_NAME.fullmatch(instance)
        if island == "-":
            if instance.startswith("spare_"):
                raise SpareError(f"{path}:{number}: spare {instance} without its island")
            changes.append((None, instance, cell, pin, leaves, joins))
            continue
        if not name or name.group(1) != island:
            raise SpareError(f"{path}:{number}: instance {instance} does not name island {island}")
        if instance not in listed:
            raise SpareError(f"{path}:{number}: {instance} is not in the insertion list")
        if listed[instance][1] != cell:
            raise SpareError(f"{path}:{number}: {instance} is {listed[instance][1]} in the insertion list, {cell} here")
        if leaves not in ("", f"spare_{island}_low", f"spare_{island}_high"):
            raise SpareError(f"{path}:{number}: {instance} {pin} leaves {leaves}, not a tie net of island {island}")
        changes.append((int(island), instance, cell, pin, leaves, joins))
    if not changes:
        raise SpareError(f"{path}: no changes listed")
    return changes


def centre(layout, masters, name):
    master_name, status, x, y, orientation = layout.components[name]
    master = masters[master_name]
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def is_scan_flop(master):
    return "SI" in master.pins and "SE" in master.pins


def role(master):
    if is_scan_flop(master):
        return "scan"
    for name, pattern in ROLE_PATTERNS:
        if pattern.match(master.name):
            return name
    return "other"


# Island row: every listed cell present with its master, placed and near its island's place, and
# no spare in the DEF that the list lacks
def check_islands(layout, masters, islands):
    problems = []
    whole = set()
    worst = (0.0, "")
    listed = set()
    for island, entry in sorted(islands.items()):
        place_x, place_y = entry["place"]
        island_problems = []
        for instance, cell, clock in entry["cells"]:
            listed.add(instance)
            if instance not in layout.components:
                island_problems.append(f"{instance} missing")
                continue
            master_name, status = layout.components[instance][:2]
            if master_name != cell:
                island_problems.append(f"{instance} is {master_name}, listed {cell}")
                continue
            if master_name not in masters:
                island_problems.append(f"{instance}: no LEF for {master_name}")
                continue
            if status not in ("PLACED", "FIXED"):
                island_problems.append(f"{instance} not placed")
                continue
            x, y = centre(layout, masters, instance)
            distance = math.hypot(x - place_x, y - place_y)
            if distance > worst[0]:
                worst = (distance, instance)
            if distance > PLACE_TOLERANCE:
                island_problems.append(f"{instance} at ({x:.3f}, {y:.3f}), {distance:.1f} um from its place")
        if island_problems:
            problems.extend(f"island {island}: {problem}" for problem in island_problems)
        else:
            whole.add(island)
    extra = sorted(name for name in layout.components if name.startswith("spare_") and name not in listed)
    problems.extend(f"{name} is not in the insertion list" for name in extra)
    cells = sum(len(entry["cells"]) for entry in islands.values())
    measured = f"{len(whole)} of {len(islands)} whole, {cells} cells"
    if extra:
        measured += f", {len(extra)} unlisted"
    if worst[1]:
        measured += f", worst {worst[0]:.1f} um ({worst[1]})"
    verdict = "PASS" if len(whole) == len(islands) and not extra else "FAIL"
    return ("spare_islands", LIMITS["spare_islands"], measured, verdict), problems, whole


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def master(self, inst):
        return self.masters.get(self.layout.components[inst][0]) if inst in self.layout.components else None

    def output_net(self, inst):
        master = self.master(inst)
        for pin in master.outputs() if master else []:
            net = self.layout.pin_net.get((inst, pin))
            if net is not None:
                return net
        return None

    # Clock port that a clock pin hangs on, through buffers, inverters and clock gates
    def clock_port(self, inst, pin):
        net = self.layout.pin_net.get((inst, pin))
        for depth in range(64):
            if net is None:
                return None, f"{inst} {pin} is open"
            drivers = []
            for driver, driver_pin in self.layout.nets[net]:
                if driver == "PIN":
                    if self.layout.ports.get(driver_pin) == "INPUT":
                        drivers.append((driver, driver_pin))
                else:
                    master = self.master(driver)
                    if master is not None and master.pins.get(driver_pin, ("",))[0] == "OUTPUT":
                        drivers.append((driver, driver_pin))
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers"
            driver, driver_pin = drivers[0]
            if driver == "PIN":
                return driver_pin, ""
            kind = role(self.master(driver))
            if kind == "clock gate":
                net = self.layout.pin_net.get((driver, "CLK"))
            elif kind in ("buffer", "inverter") and len(self.master(driver).inputs()) == 1:
                net = self.layout.pin_net.get((driver, self.master(driver).inputs()[0]))
            else:
                return None, f"net {net} is driven by {driver} ({self.master(driver).name})"
        return None, f"no port within 64 stages of {inst}"

    # Scan chains from every scan_in port, through buffers and inverters, scan inputs and lockup
    # latches, as the database's own trace does. Returns {flop: chain port} and the errors.
    def chains(self):
        chained = {}
        errors = []
        ports = sorted(port for port in self.layout.ports if port.startswith("scan_in"))
        for port in ports:
            net = self.layout.pin_net.get(("PIN", port))
            visited = set()
            while net is not None:
                found = self.chain_targets(net, 0)
                ends = [item for item in found if item[0] == "port"]
                scan = [item for item in found if item[0] == "scan"]
                latches = [item for item in found if item[0] == "latch"]
                if ends:
                    break
                step = scan if len(scan) == 1 else latches if not scan and len(latches) == 1 else None
                if step is None:
                    errors.append(f"{port}: stops at net {net} after {len(visited)} stages")
                    break
                inst = step[0][1]
                if inst in visited:
                    errors.append(f"{port}: {inst} is reached twice")
                    break
                visited.add(inst)
                if step[0][0] == "scan":
                    chained[inst] = port
                net = self.output_net(inst)
                if net is None:
                    errors.append(f"{port}: {inst} has no connected output")
        return chained, errors

    # Loads of a scan output's net that are not the chain's next stage, through buffers and inverters
    def off_chain(self, net, source, depth=0):
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if not pin.startswith("scan_out"):
                    found.append(f"port {pin}")
                continue
            master = self.master(inst)
            if inst == source or master is None:
                continue
            kind = role(master)
            if (kind == "scan" and pin == "SI") or (kind == "latch" and pin == "D"):
                continue
            if kind in ("buffer", "inverter") and pin in master.inputs() and depth < 40:
                output = self.output_net(inst)
                if output is not None:
                    found.extend(self.off_chain(output, inst, depth + 1))
                continue
            found.append(f"{inst} {pin}")
        return found

    def chain_targets(self, net, depth):
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = self.master(inst)
            if master is None or pin not in master.inputs():
                continue
            kind = role(master)
            if kind == "scan" and pin == "SI":
                found.append(("scan", inst))
            elif kind == "latch" and pin == "D":
                found.append(("latch", inst))
            elif kind in ("buffer", "inverter") and depth < 40:
                output = self.output_net(inst)
                if output is not None:
                    found.extend(self.chain_targets(output, depth + 1))
        return found


# Flop row: every listed flop on its planned clock port and on a scan chain
def check_flops(layout, masters, islands):
    netlist = Netlist(layout, masters)
    chained, chain_errors = netlist.chains()
    problems = []
    flops = 0
    good = 0
    per_clock = dict.fromkeys(CLOCK_PORTS, 0)
    for island, entry in sorted(islands.items()):
        for instance, cell, clock in entry["cells"]:
            master = masters.get(cell)
            if master is None:
                problems.append(f"{instance}: no LEF for {cell}")
                continue
            if not is_scan_flop(master):
                if clock:
                    problems.append(f"{instance} ({cell}) is no scan flop but has clock {clock}")
                continue
            flops += 1
            if not clock:
                problems.append(f"{instance}: flop without a clock in the list")
                continue
            if instance not in layout.components:
                problems.append(f"{instance} missing")
                continue
            port, error = netlist.clock_port(instance, "CLK")
            if port != clock:
                problems.append(f"{instance}: clock {port or error}, listed {clock}")
                continue
            if instance not in chained:
                problems.append(f"{instance} is on no scan chain")
                continue
            good += 1
            per_clock[clock] += 1
    verdict = "PASS" if good == flops and not problems else "FAIL"
    problems.extend(f"chain from {error}" for error in chain_errors[:4])
    counts = ", ".join(f"{count} {clock}" for clock, count in per_clock.items())
    if not flops:
        return ("spare_flops", LIMITS["spare_flops"], "not measured: no spare flops listed", "FAIL"), problems
    measured = f"{good} of {flops} on their clock and chained ({counts})"
    return ("spare_flops", LIMITS["spare_flops"], measured, verdict), problems


def spare_kind(instance):
    match = SPARE_NAME.fullmatch(instance)
    return match.group(2) if match else instance


# Used row: every pin of the change list on its listed net, and every other spare pin as inserted, with
# inputs on the island's tie nets and outputs open. Flop clock and scan pins are left to the flop row,
# but a flop output may drive nothing beyond its chain.
def check_used(layout, masters, islands, changes):
    netlist = Netlist(layout, masters)
    problems = []
    listed = {}
    for island, instance, cell, pin, leaves, joins in changes:
        listed[instance, pin] = joins
        if instance not in layout.components:
            problems.append(f"{instance} missing")
            continue
        master_name = layout.components[instance][0]
        if master_name != cell:
            problems.append(f"{instance} is {master_name}, listed {cell}")
            continue
        if master_name not in masters or pin not in masters[master_name].pins:
            problems.append(f"{instance} ({master_name}) has no pin {pin}")
            continue
        net = layout.pin_net.get((instance, pin))
        if net != (joins or None):
            problems.append(f"{instance} {pin} on {net or 'no net'}, listed {joins or 'open'}")
    wrong = len(problems)
    used = {}
    for island, instance, *_ in changes:
        if island is not None:
            used.setdefault(island, set()).add(instance)
    starts = {instance for island, instance, *_ in changes if island is None}

    unused = 0
    unused_good = 0
    unlisted = 0
    for island, entry in sorted(islands.items()):
        ties = (f"spare_{island}_low", f"spare_{island}_high")
        for instance, cell, clock in entry["cells"]:
            if instance not in layout.components:
                problems.append(f"{instance} missing")
                continue
            master = masters.get(layout.components[instance][0])
            if master is None:
                problems.append(f"{instance}: no LEF for {layout.components[instance][0]}")
                continue
            faults = []
            for pin, (direction, use) in sorted(master.pins.items()):
                if use in ("POWER", "GROUND") or (instance, pin) in listed:
                    continue
                if is_scan_flop(master) and pin in FLOP_CHAIN_PINS:
                    continue
                net = layout.pin_net.get((instance, pin))
                if direction != "OUTPUT" or master.kind.startswith("CORE TIE"):
                    if net not in ties:
                        faults.append(f"{instance} {pin} on {net or 'no net'}, no tie net of island {island}, not listed")
                elif is_scan_flop(master):
                    if net is not None:
                        faults.extend(f"{instance} {pin} reaches {load} off its chain, not listed"
                                      for load in netlist.off_chain(net, instance))
                elif net is not None:
                    faults.append(f"{instance} {pin} drives {net}, not listed")
            problems.extend(faults)
            unlisted += len(faults)
            if instance not in used.get(island, ()):
                unused += 1
                unused_good += not faults

    used_count = sum(len(names) for names in used.values())
    island_text = ", ".join(str(island) for island in sorted(used)) or "none"
    island_word = "island" if len(used) == 1 else "islands"
    measured = (f"{used_count} used ({island_word} {island_text}), {len(changes) - wrong} of {len(changes)} "
                f"listed pins on their nets ({len(starts)} start {'cell' if len(starts) == 1 else 'cells'}), "
                f"{unused_good} of {unused} unused on ties and open, "
                f"{unlisted} unlisted {'pin' if unlisted == 1 else 'pins'} wired")
    details = []
    for island in sorted(used):
        cells = islands[island]["cells"]
        kinds = sorted({spare_kind(instance) for instance, _, _ in cells})
        spent = [kind for kind in kinds
                 if all(instance in used[island] for instance, _, _ in cells if spare_kind(instance) == kind)]
        details.append(f"island {island}: {len(used[island])} of {len(cells)} used "
                       f"({' '.join(sorted(name.split('_', 2)[2] for name in used[island]))}), "
                       f"none left of {' '.join(spent) or 'no kind'}")
    verdict = "PASS" if not problems else "FAIL"
    return ("spare_used", LIMITS["spare_used"], measured, verdict), details + problems, set(used)


class Grid:
    """Nodes every GRID_PITCH um over the core, blocked inside the macros and their halos."""

    def __init__(self, core, obstacles, pitch):
        self.x0, self.y0, x1, y1 = core
        self.pitch = pitch
        self.nx = int(math.floor((x1 - self.x0) / pitch + 1e-9)) + 1
        self.ny = int(math.floor((y1 - self.y0) / pitch + 1e-9)) + 1
        xs = self.x0 + pitch * np.arange(self.nx)
        ys = self.y0 + pitch * np.arange(self.ny)
        self.x, self.y = np.meshgrid(xs, ys)

        # A node is blocked when the square of one pitch around it overlaps an obstacle, so a gap
        # narrower than the pitch (as between the stacked delay macros) stays closed.
        half = pitch / 2
        blocked = np.zeros(self.x.shape, dtype=bool)
        for left, bottom, right, top in obstacles:
            blocked |= (self.x + half > left) & (self.x - half < right) & (self.y + half > bottom) & (self.y - half < top)
        self.free = ~blocked
        self.free_nodes = self.free.ravel().tolist()

        # Moves allowed where both ends are free and the straight step crosses no obstacle
        moves = set()
        for dx, dy in BASE_MOVES:
            for sx in (1, -1):
                for sy in (1, -1):
                    moves.add((sx * dx, sy * dy))
                    moves.add((sy * dy, sx * dx))
        self.moves = sorted(moves)
        self.allowed = []
        for dx, dy in self.moves:
            target = np.zeros(self.x.shape, dtype=bool)
            rows = slice(max(0, -dy), self.ny - max(0, dy))
            cols = slice(max(0, -dx), self.nx - max(0, dx))
            shifted_rows = slice(max(0, dy), self.ny - max(0, -dy))
            shifted_cols = slice(max(0, dx), self.nx - max(0, -dx))
            target[rows, cols] = self.free[shifted_rows, shifted_cols]
            allowed = self.free & target
            for obstacle in obstacles:
                allowed &= ~self.crosses(obstacle, dx * pitch, dy * pitch)
            self.allowed.append(allowed.ravel().tobytes())
        self.offsets = [dy * self.nx + dx for dx, dy in self.moves]
        self.lengths = [pitch * math.hypot(dx, dy) for dx, dy in self.moves]

    # Whether the step from every node by (step_x, step_y) passes through the open obstacle box
    def crosses(self, obstacle, step_x, step_y):
        left, bottom, right, top = obstacle
        enter = np.zeros(self.x.shape)
        leave = np.ones(self.x.shape)
        for start, step, low, high in ((self.x, step_x, left, right), (self.y, step_y, bottom, top)):
            if step == 0:
                outside = (start <= low) | (start >= high)
                leave = np.where(outside, -1.0, leave)
                continue
            first = (low - start) / step
            second = (high - start) / step
            enter = np.maximum(enter, np.minimum(first, second))
            leave = np.minimum(leave, np.maximum(first, second))
        return leave - enter > 1e-9

    # Nearest free node to a point and the straight distance to it. The rounded node is the nearest
    # of all, and a node of the next ring out is at least half a pitch farther than this ring.
    def snap(self, x, y):
        column = int(round((x - self.x0) / self.pitch))
        row = int(round((y - self.y0) / self.pitch))
        best = None
        for radius in range(0, 12):
            for j in range(row - radius, row + radius + 1):
                for i in range(column - radius, column + radius + 1):
                    if max(abs(i - column), abs(j - row)) != radius:
                        continue
                    if 0 <= i < self.nx and 0 <= j < self.ny and self.free_nodes[j * self.nx + i]:
                        distance = math.hypot(self.x0 + i * self.pitch - x, self.y0 + j * self.pitch - y)
                        if best is None or distance < best[0]:
                            best = (distance, j * self.nx + i)
            if best is not None and (radius == 0 or best[0] <= (radius + 0.5) * self.pitch):
                break
        if best is None:
            raise SpareError(f"no free grid node near ({x:.2f}, {y:.2f})")
        return best[1], best[0]

    # Up to `count` nearest sources at every node. A source is an island, which starts at its own
    # distance. Each node keeps the first `count` distinct sources that settle there, which are its
    # nearest, because a source that is beaten at a node is beaten at every node behind it too.
    # For the same reason a step is not taken where `count` other sources are already known closer.
    def nearest_sources(self, sources, count):
        size = self.nx * self.ny
        settled = [[] for _ in range(size)]
        tentative = [{} for _ in range(size)]
        heap = []
        for source, (node, start) in sources.items():
            tentative[node][source] = min(start, tentative[node].get(source, math.inf))
            heap.append((start, node, source))
        heapq.heapify(heap)
        moves = list(zip(self.allowed, self.offsets, self.lengths))
        while heap:
            distance, node, source = heapq.heappop(heap)
            found = settled[node]
            if len(found) >= count or distance > tentative[node][source] or source in found:
                continue
            found.append(source)
            for allowed, offset, length in moves:
                if not allowed[node]:
                    continue
                neighbour = node + offset
                if len(settled[neighbour]) >= count:
                    continue
                reach = distance + length
                known = tentative[neighbour]
                if known.get(source, math.inf) <= reach:
                    continue
                if len(known) >= count and sum(other < reach for other in known.values()) >= count:
                    continue
                known[source] = reach
                heapq.heappush(heap, (reach, neighbour, source))
        return [[(tentative[node][source], source) for source in found] for node, found in enumerate(settled)]

    def distances_from(self, node):
        distance = [math.inf] * (self.nx * self.ny)
        distance[node] = 0.0
        heap = [(0.0, node)]
        moves = list(zip(self.allowed, self.offsets, self.lengths))
        while heap:
            here, node = heapq.heappop(heap)
            if here > distance[node]:
                continue
            for allowed, offset, length in moves:
                if allowed[node]:
                    neighbour = node + offset
                    if here + length < distance[neighbour]:
                        distance[neighbour] = here + length
                        heapq.heappush(heap, (here + length, neighbour))
        return distance


def core_area(layout, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise SpareError(f"no LEF SITE {site}")
        site_width, site_height = sites[site]
        width = step_x * (count_x - 1) + site_width * layout.units
        height = step_y * (count_y - 1) + site_height * layout.units
        boxes.append((x, y, x + width, y + height))
    boxes = np.array(boxes, dtype=float) / layout.units
    return boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max()


# Reach row: whole islands within the path limit of every standard cell of the design. With a change
# list, an island with a used spare no longer counts.
def check_reach(layout, masters, sites, islands, whole, halo, used=None):
    core = core_area(layout, sites)
    obstacles = []
    cells = []
    unplaced = []
    for name, (master_name, status, x, y, orientation) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            raise SpareError(f"{name}: no LEF for {master_name}")
        if master.kind.startswith("BLOCK"):
            left, bottom = x / layout.units, y / layout.units
            width, height = master.width, master.height
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            obstacles.append((left - halo, bottom - halo, left + width + halo, bottom + height + halo))
        elif master.kind == "CORE" or master.kind.startswith("CORE TIE"):
            if name.startswith("spare_"):
                continue
            if status in ("PLACED", "FIXED"):
                cells.append(name)
            else:
                unplaced.append(name)
    if unplaced:
        raise SpareError(f"{len(unplaced)} standard cells not placed, such as {unplaced[0]}")
    if not cells:
        raise SpareError("no standard cells in the DEF")
    if not obstacles:
        raise SpareError("no macros in the DEF")

    grid = Grid(core, obstacles, GRID_PITCH)
    sources = {}
    for island in whole - (used or set()):
        place = islands[island]["place"]
        spread = max(math.dist(place, centre(layout, masters, instance)) for instance, _, _ in islands[island]["cells"])
        node, offset = grid.snap(*place)
        sources[island] = (node, spread + offset)
    nearest = grid.nearest_sources(sources, REACH_ISLANDS) if sources else [[] for _ in range(grid.nx * grid.ny)]

    # Worst cell: fewest islands within the limit, then the farthest third island
    worst = None
    short = []
    for name in cells:
        x, y = centre(layout, masters, name)
        node, offset = grid.snap(x, y)
        found = [distance + offset for distance, _ in nearest[node]]
        within = sum(distance <= REACH_LIMIT for distance in found)
        third = found[REACH_ISLANDS - 1] if len(found) >= REACH_ISLANDS else math.inf
        key = (-within, third)
        if within < REACH_ISLANDS:
            short.append((key, name, x, y))
        if worst is None or key > worst[0]:
            worst = (key, name, x, y, node, offset)

    # The worst cell's own count, over every whole island rather than the nearest three
    _, name, x, y, node, offset = worst
    distance = grid.distances_from(node)
    around = sorted((distance[sources[island][0]] + sources[island][1] + offset, island) for island in sources)
    within = sum(length <= REACH_LIMIT for length, _ in around)
    third = around[REACH_ISLANDS - 1][0] if len(around) >= REACH_ISLANDS else math.inf
    third_text = f"{third:.1f} um" if math.isfinite(third) else "none"
    measured = (f"{len(cells)} cells, {len(short)} short, worst {name} ({x:.1f}, {y:.1f}) "
                f"with {within}, third at {third_text}")
    if used is not None:
        measured += f", {len(sources)} free islands"
    details = [f"worst cell {name}: nearest islands " +
               ", ".join(f"{island} at {length:.1f} um" for length, island in around[:REACH_ISLANDS + 2])]
    details.append(f"grid {grid.nx} by {grid.ny} nodes of {GRID_PITCH} um over the core, "
                   f"{int((~grid.free).sum())} blocked by {len(obstacles)} macros with a {halo} um halo, "
                   f"{len(sources)} whole islands of {len(islands)}" +
                   ("" if used is None else f" without the used ({' '.join(map(str, sorted(used))) or 'none'})"))
    for key, name, x, y in sorted(short, reverse=True)[:10]:
        third = f"{key[1]:.1f} um" if math.isfinite(key[1]) else "none"
        details.append(f"short: {name} ({x:.1f}, {y:.1f}) with {-key[0]}, third at {third}")
    verdict = "PASS" if not short else "FAIL"
    return ("spare_reach", LIMITS["spare_reach"], measured, verdict), details


def emit(row, details=()):
    print("row\t" + "\t".join(row))
    for line in list(details)[:DETAIL_LIMIT]:
        print(f"detail\t{row[0]}: {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--halo", type=float, required=True, help="macro halo in um")
    parser.add_argument("--used", help="change list of a metal-only ECO, naming the used spares")
    args = parser.parse_args()

    names = [name for name in LIMITS if args.used or name != "spare_used"]
    try:
        for path in [args.def_file, args.list] + args.lef + ([args.used] if args.used else []):
            if not Path(path).is_file():
                raise SpareError(f"{path} does not exist")
        masters, sites = read_lefs(args.lef)
        islands = read_list(args.list)
        changes = read_changes(args.used, islands) if args.used else None
        layout = read_def(args.def_file)
    except (SpareError, OSError, ValueError, IndexError) as error:
        for name in names:
            emit((name, LIMITS[name], f"not measured: {error}", "FAIL"))
        return 1

    row, problems, whole = check_islands(layout, masters, islands)
    emit(row, problems)
    row, problems = check_flops(layout, masters, islands)
    emit(row, problems)
    used = None
    if changes is not None:
        row, problems, used = check_used(layout, masters, islands, changes)
        emit(row, problems)
    try:
        row, details = check_reach(layout, masters, sites, islands, whole, args.halo, used)
    except SpareError as error:
        row, details = ("spare_reach", LIMITS["spare_reach"], f"not measured: {error}", "FAIL"), []
    emit(row, details)

    spares = sum(name.startswith("spare_") for name in layout.components)
    listed = sum(len(entry["cells"]) for entry in islands.values())
    emit(("spare_cells", LIMITS["spare_cells"], f"{spares} in the DEF, {listed} listed in {len(islands)} islands", "INFO"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
