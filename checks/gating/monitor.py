#!/usr/bin/env python3
"""Clock gating and register activity monitors for a flat synthesized or routed netlist."""

import argparse
import json
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP_CELL = re.compile(r"^(DFFHQN|DFFHQ|DFFASRHQN|SDFH)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")

# Clock pin of each SRAM and register file port, with the enable of that port
MACRO_CLOCK_PINS = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind)))
        position = match.end()
    return tokens


def constant_bits(text):
    """Bits of a sized binary constant, most significant first."""
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bB])\s*([01xXzZ_?]+)", text)
    if not match:
        match = re.fullmatch(r"(\d*)\s*'[sS]?([hHdDoO])\s*([0-9a-fA-F_]+)", text)
        if not match:
            raise NetlistError(f"constant {text} is not supported")
        width = int(match.group(1) or 32)
        value = int(match.group(3).replace("_", ""), {"h": 16, "d": 10, "o": 8}[match.group(2).lower()])
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    digits = match.group(3).replace("_", "").lower().replace("?", "z")
    width = int(match.group(1) or len(digits))
    digits = digits.rjust(width, "x" if digits[0] in "xz" else "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


class Netlist:
    """One flat module: its vectors, its cells and the net on each cell pin, bit by bit."""

    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0
        self.module = None
        self.vectors = {}
        self.cells = []
        self.alias = {}
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if value is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r} and found {value!r} in {self.context()}")
        self.position += 1
        return kind, value

    def context(self):
        return " ".join(value for _, value in self.tokens[max(0, self.position - 6):self.position + 4])

    def parse(self):
        while self.peek()[1] is not None:
            kind, word = self.take()
            if word == "module":
                if self.module is not None:
                    raise NetlistError(f"second module {self.take()[1]}: the netlist must be flat")
                self.module = self.take()[1]
                self.skip_to(";")
            elif word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif word == "endmodule":
                pass
            elif kind in ("name", "escaped") and self.module is not None:
                self.instance(word)
            else:
                raise NetlistError(f"cannot read {word!r} in {self.context()}")
        if self.module is None:
            raise NetlistError("no module in the netlist")

    def skip_to(self, symbol):
        depth = 0
        while True:
            _, value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif value == symbol and depth == 0:
                return

    def declaration(self):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            _, name = self.take()
            if width is not None:
                self.vectors[name] = width
            _, value = self.take()
            if value == ";":
                return
            if value != ",":
                raise NetlistError(f"cannot read the declaration of {name}")

    def assignment(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self, cell_type):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            self.skip_to(")")
        _, name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            _, pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells.append({"type": cell_type, "name": name, "pins": pins})

    def expression(self):
        """Bits of a port expression, most significant first; a bit is a net key or a constant."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                _, value = self.take()
                if value == "}":
                    return bits
                if value != ",":
                    raise NetlistError(f"cannot read a concatenation in {self.context()}")
        if kind == "number":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"cannot read {value!r} in {self.context()}")
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value} [{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value} [{msb}]"]
        if value in self.vectors:
            msb, lsb = self.vectors[value]
            step = -1 if msb >= lsb else 1
            return [f"{value} [{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]

    def net(self, key):
        seen = set()
        while key in self.alias and key not in seen:
            seen.add(key)
            key = self.alias[key]
        return key


def scalar(netlist, cell, pin):
    bits = cell["pins"].get(pin)
    if bits is None or len(bits) != 1:
        raise NetlistError(f"{display(cell['name'])}: pin {pin} is missing or not one bit")
    return netlist.net(bits[0])


def display(name):
    return name[1:] if name.startswith("\\") else name


def gate_name(name):
    name = display(name)
    return name[:-len(".u_cell")] if name.endswith(".u_cell") else name


def reference(scope, key):
    """SystemVerilog text for a net key, or the constant itself."""
    if key.startswith("1'b"):
        return key
    # An escaped name ends at white space, so it gets one before whatever follows
    return f"{scope}.{key} " if key.startswith("\\") else f"{scope}.{key}"


def is_flop(cell_type):
    return bool(FLOP_CELL.match(cell_type)) and bool(STANDARD_CELL.search(cell_type))


def is_macro(cell_type):
    return not STANDARD_CELL.search(cell_type)


def is_repeater(cell_type):
    return bool(BUFFER_CELL.match(cell_type) or INVERTER_CELL.match(cell_type)) and not is_macro(cell_type)


def change_expression(netlist, scope, cell):
    """1 when the flop would change at its next clock edge, X when that is unknown."""
    pins = cell["pins"]
    data = reference(scope, scalar(netlist, cell, "D"))
    if cell["type"].startswith("SDFH"):
        data = (f"({reference(scope, scalar(netlist, cell, 'SE'))} ? "
                f"{reference(scope, scalar(netlist, cell, 'SI'))} : {data})")
    if "QN" in pins:
        return f"({data} ~^ {reference(scope, scalar(netlist, cell, 'QN'))})"
    return f"({data} ^ {reference(scope, scalar(netlist, cell, 'Q'))})"


def state_reference(netlist, scope, cell):
    """The flop's true output Q."""
    if "QN" in cell["pins"]:
        return f"~{reference(scope, scalar(netlist, cell, 'QN'))}"
    return reference(scope, scalar(netlist, cell, "Q"))


class Design:
    """Clock loads of the netlist: flops, macro clock pins and clock gates by the net on their clock.

    A clock pin is taken to be on the net that its clock tree starts from, through the buffers
    and inverters of a routed netlist, so that every sink of a gate is found on the gate's GCLK.
    """

    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = []
        self.macro_pins = []
        self.gates = []
        self.loads = {}

        # Buffers and inverters by their output net; a spare cell leaves its output open
        self.repeaters = {}
        for cell in netlist.cells:
            if is_repeater(cell["type"]) and len(cell["pins"].get("Y", [])) == 1:
                inverts = bool(INVERTER_CELL.match(cell["type"]))
                self.repeaters[scalar(netlist, cell, "Y")] = (scalar(netlist, cell, "A"), inverts)

        for cell in netlist.cells:
            cell_type = cell["type"]
            if CLOCK_GATE_CELL.match(cell_type):
                gate = {
                    "cell": cell,
                    "name": gate_name(cell["name"]),
                    "clock": self.clock(cell, "CLK"),
                    "enable": scalar(netlist, cell, "ENA"),
                    "test_enable": scalar(netlist, cell, "SE"),
                    "gated": scalar(netlist, cell, "GCLK"),
                }
                self.gates.append(gate)
                self.loads.setdefault(gate["clock"], []).append(("gate", gate))
            elif is_flop(cell_type):
                flop = {"cell": cell, "name": display(cell["name"]), "clock": self.clock(cell, "CLK")}
                self.flops.append(flop)
                self.loads.setdefault(flop["clock"], []).append(("flop", flop))
            elif is_macro(cell_type):
                clock_pins = [pin for pin in cell["pins"] if pin in MACRO_CLOCK_PINS]
                if not clock_pins:
                    raise NetlistError(f"{display(cell['name'])}: macro {cell_type} has no known clock pin")
                for pin in clock_pins:
                    macro_pin = {
                        "cell": cell,
                        "name": f"{display(cell['name'])}/{pin}",
                        "clock": self.clock(cell, pin),
                        "enable": scalar(netlist, cell, MACRO_CLOCK_PINS[pin]),
                    }
                    self.macro_pins.append(macro_pin)
                    self.loads.setdefault(macro_pin["clock"], []).append(("macro", macro_pin))
        self.gate_by_output = {gate["gated"]: gate for gate in self.gates}
        self.check_gated_nets()

    def source(self, net):
        """The net that buffers and inverters repeat on this net, and whether they invert it."""
        inverted = False
        seen = set()
        while net in self.repeaters:
            if net in seen:
                raise NetlistError(f"buffers form a loop at {net}")
            seen.add(net)
            net, inverts = self.repeaters[net]
            inverted ^= inverts
        return net, inverted

    def clock(self, cell, pin):
        net, inverted = self.source(scalar(self.netlist, cell, pin))
        if inverted:
            raise NetlistError(f"{display(cell['name'])}: pin {pin} is on the inverse of clock {display(net)}")
        return net

    def check_gated_nets(self):
        # A gated clock may reach only clock pins of flops, gates and macros, through buffers and
        # inverters. Any other load, a latch included, is a fault of the netlist or a sink that the
        # monitor cannot judge.
        clock_pins = {"CLK", "GCLK"} | set(MACRO_CLOCK_PINS)
        gated = set(self.gate_by_output)
        for cell in self.netlist.cells:
            repeater = is_repeater(cell["type"])
            for pin, bits in cell["pins"].items():
                for bit in bits:
                    if self.source(self.netlist.net(bit))[0] not in gated or (repeater and pin in ("A", "Y")):
                        continue
                    if pin not in clock_pins:
                        raise NetlistError(f"gated clock {bit} drives pin {pin} of {display(cell['name'])}")
                    if pin == "CLK" and not (CLOCK_GATE_CELL.match(cell["type"]) or is_flop(cell["type"])):
                        raise NetlistError(f"gated clock {bit} drives {cell['type']} {display(cell['name'])}")

    def root(self, net):
        seen = set()
        while net in self.gate_by_output:
            if net in seen:
                raise NetlistError(f"clock gates form a loop at {net}")
            seen.add(net)
            net = self.gate_by_output[net]["clock"]
        return net

    def find_flop(self, register):
        for flop in self.flops:
            if flop["name"].split("$_")[0] == register:
                return flop
        raise NetlistError(f"no flop {register} in the netlist")


# Register banks
# A bank is the RTL register, found by taking the synthesis suffix and every trailing index off
# the flop name. The FIFO entries and the step-3 pairs also get the banks of their own gates.
EXTRA_BANKS = [
    (re.compile(r"^(u_smem_fifo\.entries\[\d+\])\[\d+\]$"), r"\1", "entry"),
    (re.compile(r"^(.*\.g_pair\[\d+\]\.u_pair)\.(sum_i|sum_q)(\[\d+\])+$"), r"\1.sum_i+sum_q", "pair"),
    (re.compile(r"^(.*\.g_pair\[\d+\]\.u_pair)\.(code|sample_near|sample_far)(\[\d+\])+$"),
     r"\1.code+sample_near+sample_far", "pair"),
]


def register_name(flop_name):
    return flop_name.split("$_")[0]


def bank_names(flop_name):
    register = register_name(flop_name)
    banks = [(re.sub(r"(\[\d+\])+$", "", register), "register")]
    for pattern, replacement, kind in EXTRA_BANKS:
        if pattern.match(register):
            banks.append((pattern.sub(replacement, register), kind))
    return banks


def write_lines(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def any_of(target, part_name, terms, part_size=32):
    """Assignment of target to the OR of terms, through parts of part_size terms each."""
    if not terms:
        return [f"  assign {target} = 1'b0;"]
    if len(terms) <= part_size:
        return [f"  assign {target} = |{{\n    " + ",\n    ".join(terms) + "};"]
    # A change of one term then re-evaluates one part, not the whole list
    parts = [terms[start:start + part_size] for start in range(0, len(terms), part_size)]
    lines = [f"  wire [{len(parts) - 1}:0] {part_name};"]
    for index, part in enumerate(parts):
        lines.append(f"  assign {part_name}[{index}] = |{{\n    " + ",\n    ".join(part) + "};")
    lines.append(f"  assign {target} = |{part_name};")
    return lines


def gating_monitor(design, scope, resets, source):
    netlist = design.netlist
    gates = design.gates
    if not gates:
        raise NetlistError("no clock gate in the netlist")

    # Domain resets: the synchronizer's output flop, whose Q is the reset
    domains = sorted({design.root(gate["clock"]) for gate in gates})
    reset_of = {}
    for domain in domains:
        if domain not in resets:
            raise NetlistError(f"no reset given for clock {domain}")
        reset_of[domain] = state_reference(netlist, scope, design.find_flop(resets[domain])["cell"])

    lines = [
        f"// Generated by checks/gating/monitor.py gating from {source}",
        "",
        "module gating_monitor;",
        "",
        f"  localparam int GATES = {len(gates)};",
        f"  localparam int DOMAINS = {len(domains)};",
        "",
        "  wire [GATES-1:0] enable;",
        "  wire [GATES-1:0] would_change;",
        "  wire [DOMAINS-1:0] domain_reset;",
        "",
    ]
    for index, domain in enumerate(domains):
        lines.append(f"  assign domain_reset[{index}] = {reset_of[domain]};  // {domain}")
    lines.append("")

    gate_map = []
    for index, gate in enumerate(gates):
        lines.append(f"  // {gate['name']}")
        lines.append(f"  assign enable[{index}] = {reference(scope, gate['enable'])} | "
                     f"{reference(scope, gate['test_enable'])};")
        terms = []
        flops = 0
        macro_pins = 0
        children = []
        for kind, load in design.loads.get(gate["gated"], []):
            if kind == "flop":
                terms.append(change_expression(netlist, scope, load["cell"]))
                flops += 1
            elif kind == "macro":
                terms.append(reference(scope, load["enable"]))
                macro_pins += 1
            else:
                children.append(load["name"])
        lines += any_of(f"would_change[{index}]", f"gate_{index}_parts", terms)
        lines.append("")
        gate_map.append({
            "index": index,
            "name": gate["name"],
            "cell": display(gate["cell"]["name"]),
            "clock": gate["clock"],
            "domain": design.root(gate["clock"]),
            "flops": flops,
            "macro_pins": macro_pins,
            "children": children,
        })

    lines += [
        "  int edges [GATES];",
        "  int open_edges [GATES];",
        "  int pulses [GATES];",
        "  int changes [GATES];",
        "  int misses [GATES];",
        "  int idle [GATES];",
        "  int idle_in_reset [GATES];",
        "  int unjudged [GATES];",
        "  int unknown_enable [GATES];",
        "  bit reset_seen [DOMAINS];",
        "  bit armed [DOMAINS];",
        "",
        "  // One clock edge of a gate, judged on the values just before the edge",
        "  function automatic void tally(int gate, int domain, logic open, logic change, logic reset);",
        "    edges[gate]++;",
        "    if (open === 1'b1) open_edges[gate]++;",
        "    if (change === 1'b1) changes[gate]++;",
        "    if (open !== 1'b0 && open !== 1'b1) begin",
        "      unjudged[gate]++;",
        "      if (armed[domain]) unknown_enable[gate]++;",
        "    end else if (change === 1'b1) begin",
        "      if (open === 1'b0) misses[gate]++;",
        "    end else if (change !== 1'b0) begin",
        "      unjudged[gate]++;",
        "    end else if (open === 1'b1) begin",
        "      if (reset === 1'b1) idle_in_reset[gate]++;",
        "      else idle[gate]++;",
        "    end",
        "  endfunction",
        "",
    ]

    # Arming: the first release of each domain's reset
    for index, domain in enumerate(domains):
        lines += [
            f"  always @(posedge {reference(scope, domain)}) begin",
            f"    if ($sampled(domain_reset[{index}]) === 1'b1) reset_seen[{index}] = 1'b1;",
            f"    else if (reset_seen[{index}] && $sampled(domain_reset[{index}]) === 1'b0) armed[{index}] = 1'b1;",
            "  end",
            "",
        ]

    # Edges at each gate clock net
    by_clock = {}
    for entry in gate_map:
        by_clock.setdefault(entry["clock"], []).append(entry)
    for clock, entries in by_clock.items():
        lines.append(f"  always @(posedge {reference(scope, clock)}) begin")
        for entry in entries:
            domain = domains.index(entry["domain"])
            lines.append(f"    tally({entry['index']}, {domain}, $sampled(enable[{entry['index']}]), "
                         f"$sampled(would_change[{entry['index']}]), $sampled(domain_reset[{domain}]));")
        lines += ["  end", ""]

    # Pulses on each gated clock, which must match the open edges
    for index, gate in enumerate(gates):
        lines.append(f"  always @(posedge {reference(scope, gate['gated'])}) pulses[{index}]++;")
    lines.append("")

    lines += counts_writer("gating_counts", "GATES", "gate", [
        "edges", "open_edges", "pulses", "changes", "misses", "idle", "idle_in_reset", "unjudged",
        "unknown_enable"])
    lines += ["endmodule"]
    return lines, {"kind": "gating", "source": source, "domains": domains, "gates": gate_map}


def counts_writer(plusarg, size, label, arrays, extra=()):
    format_text = "\\t".join(["%0d"] * (len(arrays) + 1))
    lines = [
        "  final begin",
        "    int file;",
        "    string path;",
        f"    if (!$value$plusargs(\"{plusarg}=%s\", path)) path = \"{plusarg}.tsv\";",
        "    file = $fopen(path, \"w\");",
        f"    for (int index = 0; index < {size}; index++)",
        f"      $fdisplay(file, \"{label}\\t{format_text}\", index, " + ", ".join(f"{name}[index]" for name in arrays) + ");",
    ]
    lines += list(extra)
    lines += [
        "    $fdisplay(file, \"end\\t%0t\", $time);",
        "    $fclose(file);",
        "  end",
        "",
    ]
    return lines


def clock_name(design, net):
    """A gated clock is named by the gate that drives it."""
    if net in design.gate_by_output:
        return f"{design.gate_by_output[net]['name']}/GCLK"
    return display(net)


def activity_monitor(design, scope, source):
    netlist = design.netlist
    if not design.flops:
        raise NetlistError("no flop in the netlist")

    banks = {}
    for flop in design.flops:
        for bank, kind in bank_names(flop["name"]):
            key = (bank, flop["clock"])
            banks.setdefault(key, {"bank": bank, "kind": kind, "clock": flop["clock"], "flops": []})
            banks[key]["flops"].append(flop)
    bank_list = sorted(banks.values(), key=lambda bank: (bank["bank"], bank["clock"]))
    clocks = sorted({bank["clock"] for bank in bank_list} | {pin["clock"] for pin in design.macro_pins})

    lines = [
        f"// Generated by checks/gating/monitor.py activity from {source}",
        "",
        "module activity_monitor;",
        "",
        f"  localparam int BANKS = {len(bank_list)};",
        f"  localparam int PINS = {max(1, len(design.macro_pins))};",
        f"  localparam int CLOCKS = {len(clocks)};",
        "",
        "  wire [BANKS-1:0] bank_change;",
        "  wire [PINS-1:0] pin_access;",
        "",
    ]
    # A register whose flops all sit in finer banks is left out of the ranking, so that the
    # ranking counts every flop once
    finer = {flop["name"] for flop in design.flops if len(bank_names(flop["name"])) > 1}
    bank_map = []
    for index, bank in enumerate(bank_list):
        lines.append(f"  // {bank['bank']}")
        lines += any_of(f"bank_change[{index}]", f"bank_{index}_parts",
                        [change_expression(netlist, scope, flop["cell"]) for flop in bank["flops"]])
        ranked = bank["kind"] != "register" or not all(flop["name"] in finer for flop in bank["flops"])
        bank_map.append({"index": index, "name": bank["bank"], "kind": bank["kind"],
                         "clock": clock_name(design, bank["clock"]), "clock_index": clocks.index(bank["clock"]),
                         "flops": len(bank["flops"]), "ranked": ranked})
    lines.append("")
    pin_map = []
    for index, pin in enumerate(design.macro_pins):
        lines.append(f"  assign pin_access[{index}] = {reference(scope, pin['enable'])};  // {pin['name']}")
        pin_map.append({"index": index, "name": pin["name"], "clock": clock_name(design, pin["clock"]),
                        "clock_index": clocks.index(pin["clock"])})
    if not design.macro_pins:
        lines.append("  assign pin_access = 1'b0;")
    lines += [
        "",
        "  int clock_edges [CLOCKS];",
        "  int bank_changes [BANKS];",
        "  int bank_unknown [BANKS];",
        "  int pin_accesses [PINS];",
        "  int pin_unknown [PINS];",
        "",
    ]
    for clock_index, clock in enumerate(clocks):
        lines += [
            f"  always @(posedge {reference(scope, clock)}) begin",
            "    logic [BANKS-1:0] change;",
            "    logic [PINS-1:0] access;",
            "    change = $sampled(bank_change);",
            "    access = $sampled(pin_access);",
            f"    clock_edges[{clock_index}]++;",
        ]
        for entry in bank_map:
            if entry["clock_index"] == clock_index:
                index = entry["index"]
                lines.append(f"    if (change[{index}] === 1'b1) bank_changes[{index}]++; "
                             f"else if (change[{index}] !== 1'b0) bank_unknown[{index}]++;")
        for entry in pin_map:
            if entry["clock_index"] == clock_index:
                index = entry["index"]
                lines.append(f"    if (access[{index}] === 1'b1) pin_accesses[{index}]++; "
                             f"else if (access[{index}] !== 1'b0) pin_unknown[{index}]++;")
        lines += ["  end", ""]

    extra = [
        "    for (int index = 0; index < PINS; index++)",
        "      $fdisplay(file, \"pin\\t%0d\\t%0d\\t%0d\", index, pin_accesses[index], pin_unknown[index]);",
        "    for (int index = 0; index < CLOCKS; index++)",
        "      $fdisplay(file, \"clock\\t%0d\\t%0d\", index, clock_edges[index]);",
    ]
    lines += counts_writer("activity_counts", "BANKS", "bank", ["bank_changes", "bank_unknown"], extra)
    lines += ["endmodule"]
    return lines, {"kind": "activity", "source": source, "clocks": [clock_name(design, clock) for clock in clocks],
                   "banks": bank_map, "pins": pin_map}


def simulation_netlist(text):
    # The kit ships models of its RVT cells only, and every clock gate maps to our own gate model
    text = re.sub(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    return re.sub(r"\bICG[A-Za-z0-9]*_ASAP7_75t_R\b", "ICGx2_ASAP7_75t_L", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["gating", "activity"])
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--scope", default="srch_tb.dut", help="hierarchical path of the netlist's top")
    parser.add_argument("--reset", action="append", default=[], metavar="CLOCK=REGISTER",
                        help="flop whose Q is the synchronized reset of the clock's domain")
    args = parser.parse_args()

    try:
        with open(args.netlist) as file:
            text = file.read()
        netlist = Netlist(text)
        design = Design(netlist)
        if args.mode == "gating":
            resets = dict(item.split("=", 1) for item in args.reset)
            lines, summary = gating_monitor(design, args.scope, resets, args.netlist)
        else:
            lines, summary = activity_monitor(design, args.scope, args.netlist)
    except (NetlistError, OSError) as error:
        print(f"monitor: {error}", file=sys.stderr)
        return 1

    write_lines(f"{args.out_dir}/monitor.sv", lines)
    with open(f"{args.out_dir}/monitor.json", "w") as file:
        json.dump(summary, file, indent=1)
    with open(f"{args.out_dir}/netlist_rvt.v", "w") as file:
        file.write(simulation_netlist(text))
    if args.mode == "gating":
        print(f"monitor: {len(summary['gates'])} clock gates in {args.netlist}")
    else:
        print(f"monitor: {len(design.flops)} flops in {len(summary['banks'])} banks and "
              f"{len(summary['pins'])} macro clock pins in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
