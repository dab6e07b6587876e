#!/usr/bin/env python3
"""Power by class, unit, clock domain and SRAM from the power check's per-instance figures.

    python3 checks/power_table.py --instances POWER/instances.tsv --netlist FINAL/srch.v \
        [--activity ACTIVITY.tsv] [--title TEXT]

The instances file is the one that sign-off's power check writes (instance, cell, internal,
switching, leakage and total power in watts, at the typical corner, on the whole workload run).
The netlist is the final one, which gives each flop and clock cell its clock domain. The
optional activity file comes from make gating-activity and gives each register bank's clock
edges and the cycles in which it would change. The tables go to standard output as
reStructuredText.
"""

import argparse
import collections
import csv
import re
import sys

SRAM_PREFIXES = ("fakeram", "fakeregfile")

# Leakage of each SRAM model in the typical view, which no clock gate saves
MACRO_LEAKAGE_MW = 0.129


def kind_of(cell):
    if cell.startswith(SRAM_PREFIXES):
        return "sram"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", cell):
        return "flop"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    return "logic"


def read_netlist(path):
    """Instance name -> (cell, {pin: net}) and net -> driving instance."""
    text = open(path).read()
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = dict((pin, net.strip().lstrip("\\").strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances[name] = (cell, pins)
        for pin in ("Y", "GCLK", "Q", "QN"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = name
    if not instances:
        sys.exit(f"power_table: no instances read from {path}")
    return instances, drivers


def clock_domain(net, instances, drivers):
    """The port and step gate above a clock net: clk_smem, clk_srch, or clk_srch behind step N's gate."""
    step = ""
    seen = 0
    while net in drivers and seen < 64:
        name = drivers[net]
        cell, pins = instances[name]
        found = re.match(r"u_gate_step(\d)\.", name)
        if found and not step:
            step = found.group(1)
        net = pins.get("CLK", pins.get("A", ""))
        seen += 1
    if net not in ("clk_srch", "clk_smem"):
        return "unknown"
    if net == "clk_srch" and step:
        return f"clk_srch, step {step} gate"
    return f"{net}, free"


def bank_members(name, bank_power):
    """Power-report banks that make up one activity bank: a register, a FIFO entry, or a pair group."""
    found = re.match(r"u_smem_fifo\.entries\[(\d+)\]$", name)
    if found:
        return [f"u_smem_fifo.entries#{found.group(1)}"]
    parts = name.split("+")
    if len(parts) > 1:
        prefix = parts[0].rsplit(".", 1)[0]
        names = [parts[0]] + [f"{prefix}.{part}" for part in parts[1:]]
    else:
        names = [name]
    return [re.sub(r"\[\d*\]", "", item) + "#" + pair_of(item) for item in names]


def pair_of(name):
    found = re.search(r"g_pair\[(\d+)\]", name)
    return found.group(1) if found else ""


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else ""


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    instances, drivers = read_netlist(arguments.netlist)
    rows = list(csv.DictReader(open(arguments.instances), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_table: no per-instance power in {arguments.instances}")

    by_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_domain = collections.defaultdict(collections.Counter)
    by_sram = {}
    bank_power = collections.Counter()
    bank_flops = collections.Counter()
    unmatched = 0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        power = float(row["total_w"]) * 1e3
        kind = kind_of(cell)
        if kind == "fill":
            continue
        clock_cell = kind == "gate" or name.startswith(("clkbuf", "clkinv", "clkload")) or "clknet" in name
        kind = "clock" if clock_cell else kind
        by_kind[kind] += power
        by_unit[unit_of(name) or "(unnamed)"][kind] += power
        if kind == "sram":
            by_sram[name] = (cell, power)
        if kind in ("flop", "clock"):
            if name not in instances:
                unmatched += 1
                continue
            pins = instances[name][1]
            net = pins.get("CLK") if kind == "flop" else pins.get("CLK", pins.get("A"))
            by_domain[clock_domain(net, instances, drivers)][kind] += power
        if kind == "flop":
            register = re.sub(r"\$.*", "", name)
            bank = re.sub(r"\[\d*\]", "", register)
            found = re.match(r"u_smem_fifo\.entries\[(\d+)\]", register)
            index = found.group(1) if found else pair_of(register)
            bank_power[bank + "#" + index] += power
            bank_flops[bank] += 1
    if unmatched:
        sys.exit(f"power_table: {unmatched} flops or clock cells of the power report are not in {arguments.netlist}")

    total = sum(by_kind.values())
    print(arguments.title)
    print()
    print(table(["class", "mW"], [[kind, f"{by_kind[kind]:.2f}"] for kind in ("sram", "flop", "clock", "logic")]
                + [["all (Liberty)", f"{total:.2f}"]]))
    print()
    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    print(table(["unit", "SRAM", "flops", "clock", "logic", "mW"],
                [[unit] + [f"{by_unit[unit][kind]:.2f}" for kind in ("sram", "flop", "clock", "logic")]
                 + [f"{sum(by_unit[unit].values()):.2f}"] for unit in units]))
    print()
    print(table(["clock domain", "flops", "clock cells", "mW"],
                [[domain, f"{by_domain[domain]['flop']:.2f}", f"{by_domain[domain]['clock']:.2f}",
                  f"{sum(by_domain[domain].values()):.2f}"] for domain in sorted(by_domain)]))
    print()
    print(table(["SRAM", "cell", "mW"], [[name, cell, f"{power:.3f}"] for name, (cell, power) in sorted(by_sram.items())]))

    if arguments.activity:
        lines = [line for line in open(arguments.activity) if not line.startswith("#")]
        activity = list(csv.DictReader(lines, delimiter="\t"))
        if not activity or "change cycles" not in activity[0]:
            sys.exit(f"power_table: no activity rows in {arguments.activity}")

        # SRAM pins: the model charges every clock edge, so an access-gated pin keeps its share
        print()
        out = []
        pins = collections.defaultdict(list)
        for entry in activity:
            if entry["kind"] == "macro pin":
                pins[entry["bank or pin"].rsplit("/", 1)[0]].append(entry)
        for macro in sorted(pins):
            cell, power = by_sram[macro]
            edges = sum(int(entry["clock edges"]) for entry in pins[macro])
            accesses = sum(int(entry["change cycles"]) for entry in pins[macro])
            running = max(power - MACRO_LEAKAGE_MW, 0.0)
            saving = running * (1 - accesses / edges)
            out.append([macro, len(pins[macro]), edges, accesses, f"{power:.3f}", f"{saving:.3f}"])
        print(table(["SRAM", "clock pins", "clock edges", "access cycles", "mW", "saving mW"], out))

        # Register banks: flop power times the share of edges in which nothing changes
        print()
        out = []
        # A register split into FIFO entries or pair groups is counted by those alone
        grouped = set()
        for entry in activity:
            name = entry["bank or pin"]
            if entry["kind"] == "entry":
                grouped.add(re.sub(r"\[\d+\]$", "", name))
            elif entry["kind"] == "pair":
                prefix, parts = name.rsplit(".", 1)
                grouped.update(f"{prefix}.{part}" for part in parts.split("+"))
        for entry in activity:
            if entry["kind"] not in ("register", "entry", "pair") or entry["bank or pin"] in grouped:
                continue
            name = entry["bank or pin"]
            edges = int(entry["clock edges"])
            changes = int(entry["change cycles"])
            power = sum(bank_power[bank] for bank in bank_members(name, bank_power))
            idle = 1.0 - changes / edges if edges else 0.0
            out.append([name, entry["flops"], entry["clock net"], edges, changes, f"{power:.3f}", f"{power * idle:.3f}"])
        out.sort(key=lambda row: -float(row[6]))
        print(table(["bank", "flops", "clock", "clock edges", "change cycles", "flop mW", "idle share mW"], out[:30]))

if __name__ == "__main__":
    main()
