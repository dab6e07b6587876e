#!/usr/bin/env python3
"""Matches the changed registers' cones of a new synthesized netlist to the routed database's netlist by
logic function, and writes the records of the layout ECO for the gates that have no match."""

import argparse
import gzip
import json
import random
import re
import sys

from cones import Netlist, cone, lef_directions, registers

# Simulation words of random patterns; a net whose word has fewer ones or zeros than this is too
# rarely true or false for a random match to mean anything, and is never matched.
PATTERNS = 4096
MIN_ONES = 16
# Supports up to this many variables are also compared over every input combination
EXACT_LIMIT = 20


# Cell functions from Liberty

def liberty_functions(paths):
    """Output pin functions of every combinational cell: {cell: {pin: expression}}."""
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions, sequential


def compile_function(expression):
    """Python lambda over a dict of pin words, for an expression with ! ' * & + | ^ and parentheses."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = "(%s & %s)" % (left, parse_unary())
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return "(~%s & MASK)" % parse_unary()
        word = take()
        if word == "(":
            inner = parse_or()
            if take() != ")":
                raise SystemExit("match: unbalanced function %s" % expression)
            result = inner
        elif word in ("1", "0"):
            result = "MASK" if word == "1" else "0"
        else:
            result = "pins[%r]" % word
        while peek() == "'":
            take()
            result = "(~%s & MASK)" % result
        return result

    body = parse_or()
    if position != len(tokens):
        raise SystemExit("match: function %s not read to its end" % expression)
    return eval("lambda pins, MASK: " + body)


# Simulation

class Simulator:
    """Bit-parallel evaluation of a netlist's combinational cells from words on its variables."""

    def __init__(self, netlist, functions, kinds, sequential):
        self.netlist = netlist
        self.functions = functions
        self.kinds = kinds
        self.sequential = sequential
        self.compiled = {}
        self.words = {}

    def is_gate(self, master):
        return master in self.functions and master not in self.sequential and self.kinds.get(master) != "BLOCK" \
            and not master.startswith(("ICG", "TAPCELL", "DECAP", "FILLER"))

    def variable(self, net):
        """Key of a net that the simulation takes as an input: a port bit, or a pin of a register or memory."""
        kind, owner, pin = self.netlist.driver[net]
        if kind == "port":
            return ("port", owner)
        master = self.netlist.instances[owner][0]
        if self.is_gate(master):
            return None
        return ("pin", owner, pin)

    def word(self, net, seeds, mask, support=None):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.words[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in self.netlist.driver:
                raise SystemExit("match: net %s has no driver" % current)
            key = self.variable(current)
            if key is not None:
                self.words[current] = seeds(key)
                stack.pop()
                continue
            _, owner, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[owner]
            inputs = [input_net for input_pin, input_net in pins.items()
                      if input_net is not None and self.netlist.direction(master, input_pin) != "OUTPUT"]
            missing = [input_net for input_net in inputs if input_net not in self.words]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                if pin not in self.functions[master]:
                    raise SystemExit("match: no function for %s/%s" % (master, pin))
                self.compiled[key] = compile_function(self.functions[master][pin])
            values = {input_pin: self.words[input_net] for input_pin, input_net in pins.items()
                      if input_net is not None and self.netlist.direction(master, input_pin) != "OUTPUT"}
            self.words[current] = self.compiled[key](values, mask)
            stack.pop()
        return self.words[net]

    def support(self, net, cache):
        """Variables that a net's combinational cone reads."""
        if net in cache:
            return cache[net]
        order = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in cache or current.startswith("1'b"):
                continue
            seen.add(current)
            order.append(current)
            if self.variable(current) is None:
                _, owner, _ = self.netlist.driver[current]
                master, pins = self.netlist.instances[owner]
                for input_pin, input_net in pins.items():
                    if input_net is not None and self.netlist.direction(master, input_pin) != "OUTPUT":
                        stack.append(input_net)
        for current in reversed(order):
            if current in cache:
                continue
            key = self.variable(current)
            if key is not None:
                cache[current] = frozenset([key])
                continue
            _, owner, _ = self.netlist.driver[current]
            master, pins = self.netlist.instances[owner]
            result = set()
            for input_pin, input_net in pins.items():
                if input_net is not None and not input_net.startswith("1'b") \
                        and self.netlist.direction(master, input_pin) != "OUTPUT":
                    if input_net not in cache:
                        self.support(input_net, cache)
                    result |= cache[input_net]
            cache[current] = frozenset(result)
        return cache.get(net, frozenset())


def exhaustive_seeds(support):
    """Words that enumerate every combination of the support's variables."""
    ordered = sorted(support)
    size = 1 << len(ordered)
    words = {}
    for index, key in enumerate(ordered):
        block = 1 << index
        word = ((1 << block) - 1) << block
        filled = 2 * block
        while filled < size:
            word |= word << filled
            filled *= 2
        words[key] = word
    return words, (1 << size) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the new synthesized netlist")
    parser.add_argument("--old", required=True, help="the start's synthesized netlist, for added registers")
    parser.add_argument("--database", required=True, help="the routed database's netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--differences", required=True, help="compare points that differ, one a line")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out", required=True, help="Tcl records for the layout ECO")
    parser.add_argument("--summary", required=True, help="JSON summary")
    parser.add_argument("--report", required=True, help="text report of every cone gate and its match")
    arguments = parser.parse_args()

    directions, kinds = lef_directions(arguments.lef)
    functions, sequential = liberty_functions(arguments.liberty)
    new = Netlist(arguments.netlist, directions)
    old = Netlist(arguments.old, directions)
    database = Netlist(arguments.database, directions)

    # Changed registers, as the first ECO finds them: compare points that differ, added registers, and
    # every register whose cone reads an added register
    new_registers = registers(new, kinds)
    added = sorted(new_registers - registers(old, kinds))
    missing = sorted(register for register in new_registers - set(added) if register not in database.instances)
    if missing:
        raise SystemExit("match: registers not in the database: %s" % " ".join(missing[:10]))
    roots = set()
    with open(arguments.differences) as handle:
        for line in handle:
            point = line.strip()
            if not point:
                continue
            instance, _, pin = point.rpartition(":")
            if instance not in new.instances:
                raise SystemExit("match: compare point %s is not a register of the new netlist" % point)
            roots.add(instance)
    added_outputs = {net for register in added
                     for pin, net in new.instances[register][1].items()
                     if net is not None and new.direction(new.instances[register][0], pin) == "OUTPUT"}
    for register in sorted(new_registers):
        cells, boundary = set(), {}
        cone(new, kinds, new.instances[register][1]["D"], cells, boundary)
        if register in added or added_outputs & set(boundary):
            roots.add(register)

    # Signatures: the same random word on each variable of both netlists, by port or register pin
    rng = random.Random(20261220)
    mask = (1 << PATTERNS) - 1
    seed_words = {}

    def seeds(key):
        if key not in seed_words:
            seed_words[key] = rng.getrandbits(PATTERNS)
        return seed_words[key]

    new_sim = Simulator(new, functions, kinds, sequential)
    database_sim = Simulator(database, functions, kinds, sequential)
    for net in database.driver:
        database_sim.word(net, seeds, mask)

    # Database nets by signature. A net driven by a port is reached through the cell that buffers it.
    by_word = {}
    for net, word in database_sim.words.items():
        if net.startswith("1'b"):
            continue
        kind, owner, pin = database.driver[net]
        if kind == "port":
            continue
        by_word.setdefault(word, []).append(net)

    # Database cones of the registers, where a match is looked for first
    def gate_cone(netlist, sim, net, nets=None):
        cells = set()
        stack = [net] if nets is None else list(nets)
        while stack:
            current = stack.pop()
            if current.startswith("1'b") or current not in netlist.driver:
                continue
            kind, owner, _ = netlist.driver[current]
            if kind == "port" or owner in cells or not sim.is_gate(netlist.instances[owner][0]):
                continue
            cells.add(owner)
            master, pins = netlist.instances[owner]
            stack.extend(input_net for input_pin, input_net in pins.items()
                         if input_net is not None and netlist.direction(master, input_pin) != "OUTPUT")
        return cells

    old_cone_nets = set()
    old_cone_cells = set()
    for register in sorted(roots - set(added)):
        old_cone_cells |= gate_cone(database, database_sim, database.instances[register][1]["D"])
    for cell in old_cone_cells:
        master, pins = database.instances[cell]
        old_cone_nets.update(net for pin, net in pins.items()
                             if net is not None and database.direction(master, pin) == "OUTPUT")

    # Gates between registers and output ports. A match on one of their nets would load a port's
    # clock-to-output path, so such a net is taken only when nothing else matches.
    port_path_nets = set()
    for port, (direction, width) in database.ports.items():
        if direction != "output":
            continue
        for cell in gate_cone(database, database_sim, None, Netlist.bits(port, width)):
            master, pins = database.instances[cell]
            port_path_nets.update(net for pin, net in pins.items()
                                  if net is not None and database.direction(master, pin) == "OUTPUT")

    new_support_cache = {}
    database_support_cache = {}

    def depends(netlist, net, key):
        """Whether a net's function changes with one variable, the others random."""
        cofactors = []
        for value in (0, mask):
            sim = Simulator(netlist, functions, kinds, sequential)
            cofactors.append(sim.word(net, lambda other: value if other == key else seeds(other), mask))
        return cofactors[0] != cofactors[1]

    def same_function(new_net, database_net):
        """Compares two nets over every combination of their support, when it is small enough."""
        support = new_sim.support(new_net, new_support_cache)
        database_support = database_sim.support(database_net, database_support_cache)
        # A variable in one cone's support and not the other's must not change that cone's function
        for sim, net, extra in ((new, new_net, support - database_support),
                                (database, database_net, database_support - support)):
            for key in extra:
                if depends(sim, net, key):
                    return False, "support"
        support = support & database_support
        database_support = support
        if len(support) > EXACT_LIMIT:
            if support != database_support:
                return False, "support"
            return True, "random"
        support = support | database_support
        words, exact_mask = exhaustive_seeds(support)
        new_exact = Simulator(new, functions, kinds, sequential)
        database_exact = Simulator(database, functions, kinds, sequential)
        equal = new_exact.word(new_net, lambda key: words.get(key, 0), exact_mask) == \
            database_exact.word(database_net, lambda key: words.get(key, 0), exact_mask)
        return equal, "exact" if equal else "differs"

    def find_match(net):
        word = new_sim.word(net, seeds, mask)
        ones = bin(word).count("1")
        if ones < MIN_ONES or PATTERNS - ones < MIN_ONES:
            return None, "skewed"
        candidates = by_word.get(word, [])
        candidates = sorted(candidates, key=lambda name: (name in port_path_nets, name not in old_cone_nets,
                                                          len(database.loads.get(name, [])), name))
        reason = "none"
        for candidate in candidates:
            equal, how = same_function(net, candidate)
            if equal:
                return candidate, how
            reason = how
        return None, reason

    # Walk each root's cone from its D pin: a matched net ends the walk, an unmatched gate comes in
    matches = {}
    imported = {}
    order = []

    def reference(net):
        if net in matches:
            driver = database.driver[matches[net]]
            return ["pin", driver[1], driver[2]]
        kind, owner, pin = new.driver[net]
        if kind == "cell" and owner in added:
            return ["net", arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)]
        if kind == "cell" and not new_sim.is_gate(new.instances[owner][0]):
            if owner not in database.instances:
                raise SystemExit("match: %s is not in the database" % owner)
            return ["pin", owner, pin]
        if kind == "port":
            raise SystemExit("match: port %s read inside a cone without a buffered match" % owner)
        return ["net", arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)]

    def visit(net, root):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in matches or current.startswith("1'b"):
                continue
            kind, owner, pin = new.driver[current]
            if kind == "port" or not new_sim.is_gate(new.instances[owner][0]):
                continue
            if owner in imported:
                imported[owner]["homes"].add(root)
                continue
            if current not in tried:
                tried[current] = find_match(current)
            candidate, how = tried[current]
            if candidate is not None:
                matches[current] = candidate
                how_matched[current] = how
                continue
            master, pins = new.instances[owner]
            imported[owner] = {"homes": {root}, "why": how}
            order.append(owner)
            for input_pin, input_net in pins.items():
                if input_net is not None and new.direction(master, input_pin) != "OUTPUT":
                    stack.append(input_net)

    # A register whose function did not change keeps its own D net, hold buffers and all
    tried = {}
    how_matched = {}
    for root in sorted(roots - set(added)):
        new_d = new.instances[root][1]["D"]
        database_d = database.instances[root][1]["D"]
        if new_sim.word(new_d, seeds, mask) == database_sim.words[database_d]:
            equal, how = same_function(new_d, database_d)
            if equal:
                matches[new_d] = database_d
                how_matched[new_d] = how
    for root in sorted(roots):
        visit(new.instances[root][1]["D"], root)

    # Homes: a new gate starts on the registers whose cones hold it, a new register on its readers
    readers = {}
    for root in sorted(roots):
        cells, boundary = set(), {}
        cone(new, kinds, new.instances[root][1]["D"], cells, boundary)
        for net, (kind, owner, _) in boundary.items():
            if kind == "pin" and owner in added and owner != root:
                readers.setdefault(owner, set()).add(root)

    def home(instance):
        if instance in added:
            return sorted(readers.get(instance, {instance}) - set(added)) or [instance]
        return [instance]

    records = []
    for owner in sorted(order):
        master, pins = new.instances[owner]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if new.direction(master, pin) == "OUTPUT":
                connections.append([pin, "net", arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)])
            else:
                connections.append([pin] + reference(net))
        cell_home = sorted({register for root in imported[owner]["homes"] for register in home(root)})
        # A new gate is named after the unit whose registers it feeds, as synthesis names registers
        units = sorted({register.split(".")[0] for register in cell_home})
        unit = max(units, key=lambda name: sum(register.startswith(name + ".") for register in cell_home))
        records.append(["cell", unit + "." + arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", owner), master,
                        connections, cell_home])
    for register in added:
        master, pins = new.instances[register]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                connections.append([pin, "clock", new.driver[net][1] if new.driver[net][0] == "port" else net])
            elif net is None:
                continue
            elif new.direction(master, pin) == "OUTPUT":
                connections.append([pin, "net", arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)])
            else:
                connections.append([pin] + reference(net))
        records.append(["register", register, master, connections, home(register)])
    reconnected = []
    for root in sorted(roots - set(added)):
        target = reference(new.instances[root][1]["D"])
        current = database.instances[root][1]["D"]
        driver = database.driver[current]
        if target == ["pin", driver[1], driver[2]]:
            continue
        reconnected.append(root)
        records.append(["root", root, "D", target])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[\s{}\[\]$\\\"]", text):
            return "{" + text + "}"
        return text

    with open(arguments.out, "w") as handle:
        handle.write("# Written by eco/match.py from %s and %s; do not edit\n" % (arguments.netlist, arguments.database))
        handle.write("set eco_records {\n")
        for record in records:
            handle.write("  " + tcl(record) + "\n")
        handle.write("}\n")

    # Report and summary
    new_cone_cells = set()
    for root in sorted(roots):
        cells, boundary = set(), {}
        cone(new, kinds, new.instances[root][1]["D"], cells, boundary)
        new_cone_cells |= cells
    with open(arguments.report, "w") as handle:
        handle.write("# gate of the new cones, its output net, and the database net it matches or why it comes in\n")
        for cell in sorted(new_cone_cells):
            master, pins = new.instances[cell]
            for pin, net in sorted(pins.items()):
                if net is None or new.direction(master, pin) != "OUTPUT":
                    continue
                if net in matches:
                    handle.write("matched %s %s %s %s (%s)\n" % (cell, master, net, matches[net], how_matched[net]))
                elif cell in imported:
                    handle.write("new %s %s %s (%s)\n" % (cell, master, net, imported[cell]["why"]))
                else:
                    handle.write("unreached %s %s %s\n" % (cell, master, net))
    # Sizes of the change: the cones of the registers whose function changed, new and old
    changed_new_cells = set()
    for root in reconnected + added:
        cells, boundary = set(), {}
        cone(new, kinds, new.instances[root][1]["D"], cells, boundary)
        changed_new_cells |= cells
    changed_old_cells = set()
    for root in reconnected:
        changed_old_cells |= gate_cone(database, database_sim, database.instances[root][1]["D"])
    masters = {}
    for owner in order:
        masters[new.instances[owner][0]] = masters.get(new.instances[owner][0], 0) + 1
    summary = {
        "registers_reading_added": sorted(roots - set(added)),
        "changed_registers": reconnected,
        "added_registers": added,
        "changed_cones_new_gates": len(changed_new_cells),
        "changed_cones_database_gates": len(changed_old_cells),
        "matched_nets": len(matches),
        "matched_exact": sum(1 for how in how_matched.values() if how == "exact"),
        "matched_random": sum(1 for how in how_matched.values() if how == "random"),
        "new_gates": len(order),
        "new_registers": len(added),
        "masters": dict(sorted(masters.items())),
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("match: %d registers read the %d added; %d of them change function; their cones hold %d gates in the "
          "new netlist and %d in the database" %
          (len(roots) - len(added), len(added), len(reconnected), len(changed_new_cells), len(changed_old_cells)))
    print("match: %d database nets on output ports' paths were taken" %
          len({net for net in matches.values() if net in port_path_nets}))
    print("match: %d nets matched (%d over every input combination, %d by random patterns); %d gates and %d "
          "registers come in; %d D pins reconnected" %
          (len(matches), summary["matched_exact"], summary["matched_random"], len(order), len(added), len(reconnected)))


if __name__ == "__main__":
    sys.exit(main())
