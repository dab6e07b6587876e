#!/usr/bin/env python3
"""Hand-off views held against the block's netlist and outline."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

DESIGN = "srch"
CORNERS = ("slow", "fast")
CLOCKS = ("clk_srch", "clk_smem")
EDGES = ("north", "south", "west", "east")

# Stream ports and the clock that each is timed against
STREAM_CLOCKS = (("smem_", "clk_smem"), ("cmd_", "clk_srch"), ("res_", "clk_srch"))

# Output whose clock-to-output must be smaller at the fast corner than at the slow one
CORNER_PORT = "res_valid"

SPARE_COLUMNS = ["instance", "cell", "x", "y", "orientation", "island", "clock"]
SPARE_PLACEMENT = re.compile(r"-\s+(spare_\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class ViewError(Exception):
    pass


def stream_clock(port):
    for prefix, clock in STREAM_CLOCKS:
        if port.startswith(prefix):
            return clock
    return None


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


# Netlist ports: {name: (direction, width)}
def netlist_ports(path):
    text = path.read_text()
    header = re.search(rf"^module\s+{DESIGN}\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise ViewError(f"{path}: no module {DESIGN}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M)
    for direction, msb, lsb, name in declarations:
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    if sorted(ports) != sorted(names):
        raise ViewError(f"{path}: the port list and the declarations of {DESIGN} differ")
    return ports


# LEF: size, pins {name: direction} and obstruction boxes by layer, and for the comparison with another
# abstract the macro's header lines and each pin's use and port boxes. Every line must be one of the
# statements that an abstract holds.
LEF_LINE = re.compile(r"""\s*(
    \#.*|VERSION\s\S+\s;|BUSBITCHARS\s"[^"]*"\s;|DIVIDERCHAR\s"[^"]*"\s;|UNITS|END\sUNITS|DATABASE\sMICRONS\s\d+\s;|
    MACRO\s\S+|(?P<header>FOREIGN\s\S+\s\S+\s\S+\s;|CLASS\s\S+\s;|ORIGIN\s\S+\s\S+\s;)|SIZE\s(?P<x>\S+)\sBY\s(?P<y>\S+)\s;|
    PIN\s(?P<pin>\S+)|DIRECTION\s(?P<direction>INPUT|OUTPUT|INOUT)\s;|USE\s(?P<use>\S+)\s;|PORT|
    LAYER\s(?P<layer>\S+)\s;|RECT\s+(?P<rect>\S+\s\S+\s\S+\s\S+)\s;|OBS|END(\s(?P<end>\S+))?|
    )\s*$""", re.X)


class Abstract:
    def __init__(self):
        self.header = []
        self.size = None
        self.pins = {}
        self.pin_uses = {}
        self.pin_boxes = {}
        self.obstructions = {}


def read_lef(path):
    abstract = Abstract()
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LEF_LINE.fullmatch(line)
        if not match:
            raise ViewError(f"{path}:{number}: unparsed line: {line.strip()[:60]}")
        if match["header"]:
            abstract.header.append(" ".join(match["header"].split()))
        elif match["x"]:
            abstract.size = (float(match["x"]), float(match["y"]))
        elif match["pin"]:
            pin = match["pin"]
            abstract.pins[pin] = None
            abstract.pin_boxes[pin] = []
        elif match["direction"]:
            abstract.pins[pin] = match["direction"].lower()
        elif match["use"] and pin is not None:
            abstract.pin_uses[pin] = match["use"]
        elif match["layer"]:
            layer = match["layer"]
        elif match["rect"]:
            box = tuple(map(float, match["rect"].split()))
            if in_obstruction:
                abstract.obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                abstract.pin_boxes[pin].append((layer, box))
        elif line.strip() == "OBS":
            in_obstruction = True
        elif line.strip() == "END":
            in_obstruction = False
        elif match["end"] is not None and match["end"] == pin:
            pin = None
    if abstract.size is None:
        raise ViewError(f"{path}: no SIZE")
    return abstract


# Liberty as nested groups (kind, arguments, attributes, children). A token that does not fit the
# grammar fails with its line number.
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = path.read_text()
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        token = match.group()
        if not (token.isspace() or token == "\\\n" or token.startswith("/*")):
            yield token.strip('"'), line
        line += token.count("\n")
        position = match.end()


def read_liberty(path):
    tokens = list(liberty_tokens(path)) + [("", "end of file")]
    position = 0

    def peek():
        return tokens[position][0]

    def take(expected=None):
        nonlocal position
        token, line = tokens[position]
        if line == "end of file" or (expected is not None and token != expected):
            raise ViewError(f"{path}:{line}: unparsed line: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def statements():
        attributes = {}
        children = []
        while position < len(tokens) - 1 and peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                attributes[name] = take()
                take(";")
                continue
            take("(")
            arguments = []
            while peek() != ")":
                arguments.append(take())
                if peek() == ",":
                    take(",")
            take(")")
            if peek() == "{":
                take("{")
                inner_attributes, inner_children = statements()
                take("}")
                children.append((name, arguments, inner_attributes, inner_children))
            else:
                take(";")
                attributes.setdefault(name, arguments)
        return attributes, children

    attributes, children = statements()
    if position != len(tokens) - 1 or len(children) != 1 or children[0][0] != "library":
        raise ViewError(f"{path}: not one library group")
    return children[0]


def groups(group, kind):
    return [child for child in group[3] if child[0] == kind]


# Liberty pins {bit: (direction, arcs)}, each arc (related pin, timing type, early, tables), and the
# width of every pin and bus
def liberty_pins(path):
    library = read_liberty(path)
    cells = [cell for cell in groups(library, "cell") if cell[1] == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {DESIGN}")
    types = {group[1][0]: int(group[2]["bit_width"]) for group in groups(library, "type")}
    pins = {}
    widths = {}

    def add_pin(pin, direction):
        arcs = []
        for timing in groups(pin, "timing"):
            tables = [[float(value) for row in table[2]["values"] for value in row.split(",")]
                      for table in timing[3]
                      if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            early = "sdf_cond" in timing[2]
            arcs.append((timing[2].get("related_pin"), timing[2].get("timing_type"), early, tables))
        pins[pin[1][0]] = (pin[2].get("direction", direction), arcs)

    for pin in groups(cells[0], "pin"):
        add_pin(pin, None)
        widths[pin[1][0]] = 1
    for bus in groups(cells[0], "bus"):
        name = bus[1][0]
        if bus[2].get("bus_type") not in types:
            raise ViewError(f"{path}: bus {name} has no bus type")
        widths[name] = types[bus[2]["bus_type"]]
        for pin in groups(bus, "pin"):
            add_pin(pin, bus[2].get("direction"))
    return pins, widths


# Least value of the tables of a pin's arcs of one timing type and side
def least(pin, timing_type, early=None):
    values = [min(table) for related, kind, is_early, tables in pin[1]
              if kind == timing_type and early in (None, is_early) for table in tables if table]
    return min(values) if values else None


# Die, reserved M7 groups and spare cells from the final DEF. A spare is kept as (cell, x, y,
# orientation) with the origin in um, or with no place when it is not placed.
def read_def(path):
    units = None
    die = None
    reserved = []
    spares = {}
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith(("COMPONENTS", "END COMPONENTS")):
                section = line.split()[0]
            elif section == "COMPONENTS" and line.lstrip().startswith("- spare_"):
                match = SPARE_PLACEMENT.match(line.strip())
                name, cell = line.split()[1:3]
                spares[name] = (cell, int(match[3]) / units, int(match[4]) / units, match[5]) if match else (cell, None, None, None)
            elif line.startswith("    - LAYER M7 RECT"):
                x0, _, x1, _ = (int(value) for value in re.findall(r"-?\d+", line.split("RECT")[1]))
                reserved.append((x0 / units, x1 / units))
            elif line.startswith("SPECIALNETS"):
                break
    if units is None or die is None:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    return ((die[2] - die[0]) / units, (die[3] - die[1]) / units), reserved, spares


# Spare view against the final DEF's spare cells and the insertion list's islands and clocks. The view of
# a metal-only change has a used column, which check_used holds against the change list.
def check_spares(path, spares, insertion_list, with_used):
    problems = []
    with open(path, newline="") as table:
        if not table.readline().startswith("# spare cells of srch, written by "):
            problems.append("spares CSV: the first line does not name the view and its generator")
        lines = [line for line in table if not line.startswith("#")]
    reader = csv.DictReader(lines)
    columns = SPARE_COLUMNS + (["used"] if with_used else [])
    if reader.fieldnames != columns:
        raise ViewError(f"{path}: columns {reader.fieldnames}, not {','.join(columns)}")
    rows = {}
    for row in reader:
        if None in row or None in row.values():
            raise ViewError(f"{path}: unparsed line: {','.join(str(value) for value in row.values())[:60]}")
        if row["instance"] in rows:
            problems.append(f"spares CSV: {row['instance']} twice")
        rows[row["instance"]] = row
    with open(insertion_list, newline="") as table:
        table.readline()
        listed = {row["instance"]: row for row in csv.DictReader(table)}
    if not spares:
        problems.append("final DEF: no spare cells")

    for name, (cell, x, y, orientation) in sorted(spares.items()):
        row = rows.get(name)
        if row is None:
            problems.append(f"spares CSV: no row for {name}")
            continue
        if x is None:
            problems.append(f"final DEF: {name} is not placed")
            continue
        if row["cell"] != cell or row["orientation"] != orientation:
            problems.append(f"spares CSV: {name} is {row['cell']} {row['orientation']}, DEF {cell} {orientation}")
        if abs(float(row["x"]) - x) > 0.0005 or abs(float(row["y"]) - y) > 0.0005:
            problems.append(f"spares CSV: {name} at ({row['x']}, {row['y']}), DEF ({x:.3f}, {y:.3f})")
        entry = listed.get(name)
        if entry is None:
            problems.append(f"insertion list: no {name}")
        elif (row["island"], row["clock"]) != (entry["island"], entry["clock"]):
            problems.append(f"spares CSV: {name} in island {row['island']} on '{row['clock']}', "
                            f"listed {entry['island']} on '{entry['clock']}'")
    extra = sorted(name for name in rows if name not in spares)
    if extra:
        problems.append(f"spares CSV: {len(extra)} rows that the DEF lacks, such as {extra[0]}")
    return problems, rows


# Abstract of a metal-only change against the release's: header, size, pins and every obstruction
# layer but M1 to M4 and their vias, which follow the changed wires
OPEN_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")


def box_text(box):
    return " ".join(f"{value:g}" for value in box)


def compare_abstracts(abstract, reference, reference_path):
    problems = []
    name = f"LEF against {reference_path}"
    if abstract.header != reference.header:
        problems.append(f"{name}: header {abstract.header}, held {reference.header}")
    if abstract.size != reference.size:
        problems.append(f"{name}: SIZE {abstract.size[0]:g} BY {abstract.size[1]:g}, held "
                        f"{reference.size[0]:g} BY {reference.size[1]:g}")
    for pin in sorted(set(abstract.pins) | set(reference.pins)):
        if pin not in abstract.pins or pin not in reference.pins:
            problems.append(f"{name}: pin {pin} only in {'the held abstract' if pin in reference.pins else 'this abstract'}")
            continue
        if (abstract.pins[pin], abstract.pin_uses.get(pin)) != (reference.pins[pin], reference.pin_uses.get(pin)):
            problems.append(f"{name}: pin {pin} is {abstract.pins[pin]} {abstract.pin_uses.get(pin)}, "
                            f"held {reference.pins[pin]} {reference.pin_uses.get(pin)}")
        if sorted(abstract.pin_boxes[pin]) != sorted(reference.pin_boxes[pin]):
            moved = sorted(set(abstract.pin_boxes[pin]) ^ set(reference.pin_boxes[pin]))
            problems.append(f"{name}: pin {pin} shapes differ, such as {moved[0][0]} {box_text(moved[0][1])}")

    changes = {}
    layers = sorted(set(abstract.obstructions) | set(reference.obstructions))
    for layer in layers:
        boxes = collections.Counter(abstract.obstructions.get(layer, []))
        held = collections.Counter(reference.obstructions.get(layer, []))
        added, removed = boxes - held, held - boxes
        if not added and not removed:
            continue
        if layer in OPEN_LAYERS:
            changes[layer] = (sum(added.values()), sum(removed.values()))
            continue
        first = min(added or removed)
        problems.append(f"{name}: {sum(added.values())} obstructions on {layer} only here and {sum(removed.values())} "
                        f"only in the held abstract, such as {box_text(first)}")
    held_layers = [layer for layer in layers if layer not in OPEN_LAYERS]
    followed = ", ".join(f"{layer} +{added} -{removed}" for layer, (added, removed) in changes.items()) or "none changed"
    summary = (f"abstract held to {reference_path} in size, {len(reference.pins)} pins and the obstructions on "
               f"{len(held_layers)} layers ({' '.join(held_layers)}); M1 to M4 obstructions {followed}")
    return problems, summary


# Pin connections {(instance, pin): net} of the given instances from a DEF's NETS. Backslashes of
# escaped names are dropped, as in the change list.
def read_connections(path, instances):
    connections = {}
    net = None
    in_nets = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                return connections
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                text = text.split(" + ")[0]
            elif text.startswith(("+", "NEW", ";")):
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                instance = instance.replace("\\", "")
                if instance in instances:
                    connections[instance, pin] = net
    raise ViewError(f"{path}: no NETS section")


CHANGE_COLUMNS = ["island", "instance", "cell", "pin", "leaves", "joins", "function"]


# Used marks of the spare view against the change list, and the change list against both DEFs: every
# listed pin leaves its old net in the release's DEF and is on its new net in the change's, and no
# other spare pin changes its net.
def check_used(rows, changes_path, start_definition, definition):
    with open(changes_path, newline="") as table:
        reader = csv.DictReader(line for line in table if not line.startswith("#"))
        if reader.fieldnames != CHANGE_COLUMNS:
            raise ViewError(f"{changes_path}: columns {reader.fieldnames}, not {','.join(CHANGE_COLUMNS)}")
        changes = list(reader)
    if not changes:
        raise ViewError(f"{changes_path}: no pin changes")
    problems = []
    listed = {}
    for row in changes:
        if None in row or None in row.values():
            raise ViewError(f"{changes_path}: a row without six fields: {row}")
        row = {key: value.replace("\\", "") for key, value in row.items()}
        listed[row["instance"], row["pin"]] = (row["leaves"], row["joins"])
    used = {instance for instance, pin in listed if instance.startswith("spare_")}
    instances = set(rows) | {instance for instance, pin in listed}

    before = read_connections(start_definition, instances)
    after = read_connections(definition, instances)
    for (instance, pin), (old_net, new_net) in sorted(listed.items()):
        if before.get((instance, pin), "") != old_net:
            problems.append(f"change list: {instance} {pin} on '{before.get((instance, pin), '')}' in {start_definition}, listed '{old_net}'")
        if after.get((instance, pin), "") != new_net:
            problems.append(f"change list: {instance} {pin} on '{after.get((instance, pin), '')}' in {definition}, listed '{new_net}'")
    rewired = sorted(key for key in set(before) | set(after)
                     if key[0].startswith("spare_") and before.get(key) != after.get(key) and key not in listed)
    for instance, pin in rewired[:5]:
        problems.append(f"change list: {instance} {pin} moves from '{before.get((instance, pin), '')}' to "
                        f"'{after.get((instance, pin), '')}' and is not listed")
    if len(rewired) > 5:
        problems.append(f"change list: {len(rewired)} spare pins change their net unlisted")

    marked = {name for name, row in rows.items() if row["used"] == "yes"}
    wrong = sorted(name for name, row in rows.items() if row["used"] not in ("yes", "no"))
    if wrong:
        problems.append(f"spares CSV: used is neither yes nor no for {len(wrong)} rows, such as {wrong[0]}")
    for name in sorted(marked - used):
        problems.append(f"spares CSV: {name} marked used, not in the change list")
    for name in sorted(used - marked):
        problems.append(f"spares CSV: {name} in the change list, not marked used")
    return problems, used


def check(views, definition, insertion_list, changes=None, start_definition=None, held_abstract=None):
    for name in ["srch.v", "srch.lef", "srch_pins.csv", "srch_spares.csv"] + [f"srch_{corner}.lib" for corner in CORNERS]:
        if not (views / name).is_file():
            raise ViewError(f"{views / name} is missing")
    problems = []

    ports = netlist_ports(views / "srch.v")
    port_bits = {bit: direction for name, (direction, width) in ports.items() for bit in bits(name, width)}
    die, reserved, spares = read_def(definition)

    # Abstract
    abstract = read_lef(views / "srch.lef")
    size, lef_pins, obstructions = abstract.size, abstract.pins, abstract.obstructions
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        problems.append(f"LEF SIZE {size[0]} BY {size[1]}, die {die[0]} BY {die[1]}")
    for bit, direction in port_bits.items():
        if bit not in lef_pins:
            problems.append(f"LEF: no pin {bit}")
        elif lef_pins[bit] != direction:
            problems.append(f"LEF: pin {bit} is {lef_pins[bit]}, netlist {direction}")
    extra = [pin for pin in lef_pins if pin not in port_bits and pin not in ("VDD", "VSS")]
    if extra:
        problems.append(f"LEF: pins not in the netlist: {extra[:5]}")

    # The reserved M7 groups stay open for the top's routing
    if not reserved:
        problems.append(f"{definition}: no M7 blockages, so the reserved groups are unknown")
    closed = [group for group in reserved
              if any(box[0] < group[1] and box[2] > group[0] for box in obstructions.get("M7", []))]
    if closed:
        problems.append(f"LEF: {len(closed)} of {len(reserved)} reserved M7 groups under an obstruction, "
                        f"the first at x {closed[0][0]:.3f} um")

    # Pin order
    with open(views / "srch_pins.csv") as table:
        header = table.readline()
        if not header.startswith("# srch pin order"):
            problems.append("pins CSV: the first line does not name the view")
        rows = list(csv.DictReader(table))
    if sorted(row["pin"] for row in rows) != sorted(port_bits):
        problems.append(f"pins CSV: {len(rows)} rows that do not name the {len(port_bits)} port bits once each")
    if any(row["edge"] not in EDGES for row in rows):
        problems.append("pins CSV: an edge that is not north, south, west or east")

    spare_problems, spare_rows = check_spares(views / "srch_spares.csv", spares, insertion_list, changes is not None)
    problems.extend(spare_problems)
    used = None
    if changes is not None:
        used_problems, used = check_used(spare_rows, changes, start_definition, definition)
        problems.extend(used_problems)

    held_summary = None
    if held_abstract is not None:
        held_problems, held_summary = compare_abstracts(abstract, read_lef(held_abstract), held_abstract)
        problems.extend(held_problems)

    # Timing models: ports, stream arcs, and the figures that tell the corners apart
    figures = {}
    for corner in CORNERS:
        path = views / f"srch_{corner}.lib"
        pins, widths = liberty_pins(path)
        for name, (direction, width) in ports.items():
            if widths.get(name) != width:
                problems.append(f"{path.name}: {name} has width {widths.get(name)}, netlist {width}")
        for bit, direction in port_bits.items():
            if bit not in pins:
                problems.append(f"{path.name}: no pin {bit}")
                continue
            if pins[bit][0] != direction:
                problems.append(f"{path.name}: pin {bit} is {pins[bit][0]}, netlist {direction}")
            clock = stream_clock(bit)
            if clock is None:
                continue
            kinds = {kind for related, kind, early, tables in pins[bit][1] if related == clock}
            wanted = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            if not wanted <= kinds:
                problems.append(f"{path.name}: {bit} has no {' or '.join(sorted(wanted - kinds))} arc against {clock}")

        output = pins.get(CORNER_PORT, (None, []))
        figures[corner, f"{CORNER_PORT} early clock-to-output"] = least(output, "rising_edge", True)
        figures[corner, f"{CORNER_PORT} late clock-to-output"] = least(output, "rising_edge", False)
        for clock in CLOCKS:
            figures[corner, f"{clock} minimum period"] = least(pins.get(clock, (None, [])), "minimum_period")

    # A fast model that was written with the slow corner loaded has the slow figures
    for name in sorted({name for corner, name in figures}):
        slow = figures["slow", name]
        fast = figures["fast", name]
        if slow is None or fast is None:
            problems.append(f"no {name} in one of the corners")
        elif not fast < slow:
            problems.append(f"{name} {fast:.1f} ps fast, not below {slow:.1f} ps slow")

    if problems:
        return problems, ""
    late = f"{CORNER_PORT} late clock-to-output"
    summary = (f"{len(port_bits)} port bits, LEF {size[0]:g} by {size[1]:g} um, "
               f"{len(reserved)} reserved M7 groups open, {CORNER_PORT} clock-to-output "
               f"{figures['slow', late]:.0f} ps slow and {figures['fast', late]:.0f} ps fast, "
               f"{len(spares)} spare cells")
    if used is not None:
        summary += f", {len(used)} used"
    if held_summary is not None:
        summary += f"; {held_summary}"
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("definition", type=Path, help="final DEF")
    parser.add_argument("insertion_list", type=Path, help="the spare insertion step's list")
    parser.add_argument("--changes", type=Path, help="change list of a metal-only change, for the used spares")
    parser.add_argument("--start-def", type=Path, help="final DEF of the release that the change is made on")
    parser.add_argument("--held-abstract", type=Path, help="abstract of that release, which this one is held to")
    args = parser.parse_args()
    if (args.changes is None) != (args.start_def is None):
        print("views check: FAIL: --changes and --start-def go together")
        return 2
    try:
        problems, summary = check(args.views, args.definition, args.insertion_list, args.changes, args.start_def,
                                  args.held_abstract)
    except (ViewError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"views check: FAIL: {error}")
        return 1
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"views check: FAIL: {count} in {args.views}")
        return 1
    print(f"views check: PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
