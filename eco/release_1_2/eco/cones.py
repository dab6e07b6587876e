#!/usr/bin/env python3
"""Fan-in cones of changed registers, taken from a synthesized netlist for the layout ECO."""

import argparse
import json
import re
import sys

# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\{|\}|\(|\)|\.|,|;|:")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}        # port name -> (direction, width or None)
        self.instances = {}    # instance -> (master, {pin bit name: net bit})
        self.driver = {}       # net bit -> (kind, instance or port, pin bit)
        self.loads = {}        # net bit -> [(instance, pin bit)]
        self.directions = directions
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            items = tokens(handle.read())
        position = items.index("module")
        position = items.index(";", position) + 1
        widths = {}
        while position < len(items):
            word = items[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "wire"):
                end = items.index(";", position)
                declaration = items[position + 1:end]
                width = None
                if declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    widths[plain(name)] = width
                    if word != "wire":
                        self.ports[plain(name)] = (word, width)
                position = end + 1
                continue
            if word == "assign":
                raise SystemExit("cones: assign statements are not read (%s)" % " ".join(items[position:position + 6]))
            master = word
            instance = plain(items[position + 1])
            end = items.index(";", position)
            body = items[position + 3:end - 1]
            self.instances[instance] = (master, self.connections(master, body, widths))
            position = end + 1
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit("cones: net %s has two drivers" % net)
                    self.driver[net] = ("cell", instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, (direction, width) in self.ports.items():
            if direction == "input":
                for bit in self.bits(port, width):
                    self.driver[bit] = ("port", bit, None)

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def direction(self, master, pin):
        base = pin.split("[")[0]
        try:
            return self.directions[master][base]
        except KeyError:
            raise SystemExit("cones: no direction for %s/%s" % (master, base))

    def expression(self, items, widths):
        """Net bits of one connection, most significant first."""
        bits = []
        index = 0
        while index < len(items):
            item = items[index]
            if item in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'b", item):
                digits = item.split("'b")[1].replace("_", "")
                bits.extend("1'b" + digit for digit in digits)
                index += 1
                continue
            name = plain(item)
            if index + 1 < len(items) and items[index + 1] == "[":
                bits.append("%s[%s]" % (name, items[index + 2]))
                index += 4
                continue
            bits.extend(self.bits(name, widths.get(name)))
            index += 1
        return bits

    def connections(self, master, body, widths):
        pins = {}
        index = 0
        while index < len(body):
            if body[index] != ".":
                index += 1
                continue
            pin = body[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self.expression(body[start:end], widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            index = end + 1
        return pins


def lef_directions(paths):
    directions = {}
    kinds = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "CLASS" and macro and pin is None:
                    kinds[macro] = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin.split("[")[0]] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, kinds


# Cones

def is_boundary(master, kinds):
    return kinds.get(master) == "BLOCK" or re.match(r"(S?DFF|DLL|DHL|ICG)", master) is not None


def cone(netlist, kinds, root_net, cells, boundary):
    """Adds the combinational cells that drive root_net to cells, and their inputs from registers,
    memories and ports to boundary."""
    stack = [root_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            raise SystemExit("cones: constant %s inside a cone; a tie cell is expected" % net)
        if net not in netlist.driver:
            raise SystemExit("cones: net %s has no driver" % net)
        kind, owner, pin = netlist.driver[net]
        if kind == "port":
            boundary[net] = ("port", owner, None)
            continue
        master, pins = netlist.instances[owner]
        if is_boundary(master, kinds):
            boundary[net] = ("pin", owner, pin)
            continue
        cells.add(owner)
        for input_pin, input_net in pins.items():
            if netlist.direction(master, input_pin) != "OUTPUT" and input_net is not None:
                stack.append(input_net)


def registers(netlist, kinds):
    return {name for name, (master, _) in netlist.instances.items()
            if is_boundary(master, kinds) and kinds.get(master) != "BLOCK" and not master.startswith("ICG")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the new synthesized netlist")
    parser.add_argument("--old", required=True, help="the released synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--differences", required=True, help="compare points that differ, one a line")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="Tcl file for the layout ECO")
    parser.add_argument("--summary", required=True, help="JSON summary")
    arguments = parser.parse_args()

    directions, kinds = lef_directions(arguments.lef)
    new = Netlist(arguments.netlist, directions)
    old = Netlist(arguments.old, directions)

    new_registers = registers(new, kinds)
    old_registers = registers(old, kinds)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit("cones: registers that the new netlist drops: %s" % " ".join(removed))

    # Changed roots: compare points that differ, every added register, and every register or output
    # whose cone reads an added register
    roots = set()
    with open(arguments.differences) as handle:
        for line in handle:
            point = line.strip()
            if not point:
                continue
            instance, _, pin = point.rpartition(":")
            if instance in new.instances:
                roots.add((instance, "D" if pin == "data" else pin))
            elif point in new.ports:
                roots.add((point, None))
            else:
                raise SystemExit("cones: compare point %s is not in the new netlist" % point)
    for register in added:
        roots.add((register, "D"))
    added_outputs = set()
    for register in added:
        master, pins = new.instances[register]
        for pin, net in pins.items():
            if new.direction(master, pin) == "OUTPUT" and net is not None:
                added_outputs.add(net)
    for register in sorted(new_registers):
        master, pins = new.instances[register]
        cells, boundary = set(), {}
        cone(new, kinds, pins["D"], cells, boundary)
        if added_outputs & set(boundary):
            roots.add((register, "D"))

    cells, boundary = set(), {}
    homes = {}
    readers = {}
    for instance, pin in sorted(roots):
        if pin is None:
            raise SystemExit("cones: output %s differs; output cones are not handled" % instance)
        master, pins = new.instances[instance]
        own_cells, own_boundary = set(), {}
        cone(new, kinds, pins[pin], own_cells, own_boundary)
        cells |= own_cells
        boundary.update(own_boundary)
        for cell in own_cells:
            homes.setdefault(cell, set()).add(instance)
        for net, (kind, owner, _) in own_boundary.items():
            if kind == "pin" and owner in added and owner != instance:
                readers.setdefault(owner, set()).add(instance)

    # Home of each new cell: the registers whose cones hold it. A new register's home is the registers
    # that read it, so that a compare and the register it reads sit together.
    def home(instance):
        if instance in added:
            return sorted(readers.get(instance, {instance}) - set(added)) or [instance]
        return [instance]

    def cell_home(cell):
        return sorted({register for root in homes[cell] for register in home(root)})

    # Nets of the patch: inside the cones, or on their boundary
    def reference(net):
        if net in boundary:
            kind, owner, pin = boundary[net]
            if kind == "port":
                return ["port", owner]
            if owner in added:
                return ["net", arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)]
            return ["pin", owner, pin]
        return ["net", arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)]

    out = []
    out.append("# Written by eco/cones.py from %s; do not edit" % arguments.netlist)
    records = []
    for instance in sorted(cells):
        master, pins = new.instances[instance]
        connections = [[pin] + reference(net) for pin, net in sorted(pins.items()) if net is not None]
        records.append(["cell", arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", instance), master, connections,
                        cell_home(instance)])
    for register in added:
        master, pins = new.instances[register]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                connections.append([pin, "clock", new.driver[net][1] if new.driver[net][0] == "port" else net])
            elif net is not None:
                connections.append([pin] + reference(net))
        records.append(["register", register, master, connections, home(register)])
    for instance, pin in sorted(roots):
        if instance in added:
            continue
        records.append(["root", instance, pin, reference(new.instances[instance][1][pin])])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[\s{}\[\]$\\\"]", text):
            return "{" + text + "}"
        return text

    out.append("set eco_records {")
    for record in records:
        out.append("  " + tcl(record))
    out.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    masters = {}
    for instance in cells:
        masters[new.instances[instance][0]] = masters.get(new.instances[instance][0], 0) + 1
    summary = {
        "roots": len(roots),
        "changed_registers": sorted(instance for instance, _ in roots if instance not in added),
        "added_registers": added,
        "cone_cells": len(cells),
        "boundary_nets": len(boundary),
        "masters": dict(sorted(masters.items())),
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("cones: %d roots (%d added registers), %d cone cells, %d boundary nets" %
          (len(roots), len(added), len(cells), len(boundary)))


if __name__ == "__main__":
    sys.exit(main())
