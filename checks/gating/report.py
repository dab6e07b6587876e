#!/usr/bin/env python3
"""Clock gating verdict, idle pulse allowance and register activity from one monitored run."""

import argparse
import json
import math
import os
import re
import sys

GATE_FIELDS = ["edges", "open_edges", "pulses", "changes", "misses", "idle", "idle_in_reset", "unjudged",
               "unknown_enable"]
ALLOWANCE_MARGIN = 0.10
ALLOWANCE_STEP = 10


class RunError(Exception):
    pass


def natural(name):
    """Sort key that puts entries[2] ahead of entries[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_run(run_dir):
    """The monitor's map, its counts and the testbench result of one run folder."""
    try:
        with open(os.path.join(run_dir, "monitor.json")) as file:
            monitor = json.load(file)
    except (OSError, ValueError) as error:
        raise RunError(f"no monitor map: {error}")

    counts = {}
    ended = False
    counts_path = os.path.join(run_dir, "counts.tsv")
    if not os.path.exists(counts_path):
        raise RunError(f"no counts in {counts_path}: the simulation did not reach its end")
    with open(counts_path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
                continue
            try:
                counts[(fields[0], int(fields[1]))] = [int(value) for value in fields[2:]]
            except (IndexError, ValueError):
                raise RunError(f"{counts_path} line {number} cannot be read: {line.strip()!r}")
    if not ended:
        raise RunError(f"{counts_path} has no end line")

    bench = bench_result(run_dir)
    return monitor, counts, bench


def bench_result(run_dir):
    """None when the testbench passed, else the reason."""
    try:
        with open(os.path.join(run_dir, "sim.status")) as file:
            status = int(file.read().strip())
    except (OSError, ValueError):
        return "no exit status of the simulation"
    try:
        with open(os.path.join(run_dir, "sim.log"), errors="replace") as file:
            lines = [line.strip() for line in file if line.strip() and not line.startswith("- ")]
    except OSError:
        return "no simulation log"
    last = lines[-1] if lines else ""
    if status != 0 or last != "BENCH PASS":
        return f"the testbench failed (exit {status}, last line {last!r})"
    return None


def read_allowance(path):
    allowance = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 2 or not (fields[1] == "-" or fields[1].isdigit()):
                raise RunError(f"{path} line {number} cannot be read: {line.strip()!r}")
            allowance[fields[0]] = None if fields[1] == "-" else int(fields[1])
    return allowance


def gate_rows(monitor, counts):
    rows = []
    for gate in monitor["gates"]:
        values = counts.get(("gate", gate["index"]))
        if values is None or len(values) != len(GATE_FIELDS):
            raise RunError(f"no counts for gate {gate['name']}")
        row = dict(gate)
        row.update(zip(GATE_FIELDS, values))
        row["kind"] = "sram" if gate["macro_pins"] and not gate["flops"] else "bank"
        rows.append(row)
    return sorted(rows, key=lambda row: natural(row["name"]))


def format_table(header, rows, right_from=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column < right_from else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def check(args):
    failures = []
    try:
        monitor, counts, bench = read_run(args.run_dir)
        allowance = read_allowance(args.allowance)
        rows = gate_rows(monitor, counts)
    except (RunError, OSError) as error:
        print(f"GATING FAIL: {error}")
        return 1
    if bench:
        failures.append(bench)

    found = {row["name"] for row in rows}
    missing = sorted(set(allowance) - found, key=natural)
    unlisted = sorted(found - set(allowance), key=natural)
    judged = [row for row in rows if row["name"] in allowance and allowance[row["name"]] is not None]

    table = []
    faults = {"misses": [], "idle": [], "sram": [], "enable": [], "pulses": []}
    for row in rows:
        limit = allowance.get(row["name"])
        if row["name"] not in allowance:
            shown = "unlisted"
        elif limit is None:
            shown = "-"
        elif row["kind"] == "sram":
            shown = "0"
        else:
            shown = str(limit)
        if row["name"] in allowance and limit is not None:
            if row["misses"]:
                faults["misses"].append(row["name"])
            if row["kind"] == "sram" and row["idle"]:
                faults["sram"].append(row["name"])
            if row["kind"] == "bank" and row["idle"] > limit:
                faults["idle"].append(row["name"])
            if row["unknown_enable"]:
                faults["enable"].append(row["name"])
        if row["pulses"] != row["open_edges"]:
            faults["pulses"].append(row["name"])
        if row["name"] not in allowance or any(row["name"] in names for names in faults.values()):
            result = "FAIL"
        else:
            result = "-" if limit is None else "pass"
        sinks = f"{row['flops']} flops" if row["flops"] or not row["macro_pins"] else f"{row['macro_pins']} macro pin"
        table.append([row["name"], sinks, row["edges"], row["open_edges"], row["changes"], row["misses"],
                      row["idle"], row["idle_in_reset"], shown, row["unjudged"], result])

    header = ["gate", "sinks", "clock edges", "open", "would change", "misses", "idle pulses", "in reset",
              "allowance", "unjudged", "result"]
    print(f"gating: {len(rows)} clock gates in {monitor['source']}, {len(judged)} judged")
    for line in format_table(header, table, right_from=2):
        print(line)

    for name in missing:
        print(f"gating: listed gate {name} is not in the netlist")
    for name in unlisted:
        print(f"gating: gate {name} has no line in {args.allowance}")
    for row in rows:
        if row["name"] in faults["enable"]:
            print(f"gating: {row['name']} had an unknown enable at {row['unknown_enable']} edges after reset")
        if row["name"] in faults["pulses"]:
            print(f"gating: {row['name']} gave {row['pulses']} pulses for {row['open_edges']} open edges")

    if not rows:
        failures.append("no clock gate found")
    elif not judged:
        failures.append("no clock gate judged")
    if missing:
        failures.append(f"{len(missing)} listed gates missing from the netlist")
    if unlisted:
        failures.append(f"{len(unlisted)} gates without allowance")
    if faults["misses"]:
        failures.append(f"misses at {len(faults['misses'])} gates")
    if faults["idle"]:
        failures.append(f"idle pulses over allowance at {len(faults['idle'])} gates")
    if faults["sram"]:
        failures.append(f"idle pulses outside reset at {len(faults['sram'])} SRAM gates")
    if faults["enable"]:
        failures.append(f"unknown enable after reset at {len(faults['enable'])} gates")
    if faults["pulses"]:
        failures.append(f"gated clock pulses differ from open edges at {len(faults['pulses'])} gates")

    if failures:
        print("GATING FAIL: " + ", ".join(failures))
        return 1
    print(f"GATING PASS: {len(judged)} gates without misses and within their idle pulse allowance")
    return 0


def allowance_file(args):
    try:
        monitor, counts, bench = read_run(args.run_dir)
        rows = gate_rows(monitor, counts)
    except RunError as error:
        print(f"allowance: {error}")
        return 1
    if bench:
        print(f"allowance: {bench}")
        return 1
    missed = [row["name"] for row in rows if row["misses"] and row["name"] not in args.not_judged]
    if missed:
        print(f"allowance: {', '.join(missed)} had misses, so the run cannot set the allowance")
        return 1

    lines = [
        "# Idle pulse allowance of each clock gate in the gate-level workload run",
        "# Generated by `make gating-allowance` (checks/gating/report.py allowance)",
        f"# from the counts of {monitor['source']}.",
        f"# A register-bank gate is allowed its measured idle pulses plus {round(100 * ALLOWANCE_MARGIN)}%,",
        f"# raised to the next multiple of {ALLOWANCE_STEP}. A gate of SRAM clock pins is allowed none",
        "# outside reset, and a gate marked - is reported but not judged.",
    ]
    width = max(len(row["name"]) for row in rows)
    for row in rows:
        if row["name"] in args.not_judged:
            value = "-"
        elif row["kind"] == "sram":
            value = "0"
        else:
            value = str(ALLOWANCE_STEP * (math.floor(row["idle"] * (1 + ALLOWANCE_MARGIN) / ALLOWANCE_STEP) + 1))
        lines.append(f"{row['name'].ljust(width)}  {value}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"allowance: {len(rows)} gates written to {args.out}")
    return 0


def activity(args):
    try:
        monitor, counts, bench = read_run(args.run_dir)
    except RunError as error:
        print(f"ACTIVITY FAIL: {error}")
        return 1
    if bench:
        print(f"ACTIVITY FAIL: {bench}")
        return 1

    edges = {}
    for index, clock in enumerate(monitor["clocks"]):
        if ("clock", index) not in counts:
            print(f"ACTIVITY FAIL: no edge count for clock {clock}")
            return 1
        edges[index] = counts[("clock", index)][0]

    rows = []
    for bank in monitor["banks"]:
        changes, unknown = counts[("bank", bank["index"])]
        rows.append({"name": bank["name"], "flops": bank["flops"], "clock": bank["clock"],
                     "edges": edges[bank["clock_index"]], "changes": changes, "unknown": unknown,
                     "kind": bank["kind"], "ranked": bank["ranked"]})
    for pin in monitor["pins"]:
        accesses, unknown = counts[("pin", pin["index"])]
        rows.append({"name": pin["name"], "flops": 0, "clock": pin["clock"],
                     "edges": edges[pin["clock_index"]], "changes": accesses, "unknown": unknown,
                     "kind": "macro pin", "ranked": False})

    with open(args.out, "w") as file:
        file.write(f"# Generated by `make gating-activity` (checks/gating/report.py activity) from {monitor['source']}\n")
        file.write("bank or pin\tflops\tclock net\tclock edges\tchange cycles\tunknown cycles\tkind\n")
        for row in rows:
            file.write(f"{row['name']}\t{row['flops']}\t{row['clock']}\t{row['edges']}\t{row['changes']}\t"
                       f"{row['unknown']}\t{row['kind']}\n")

    ranked = [row for row in rows if row["ranked"]]
    for row in ranked:
        row["idle"] = row["flops"] * (row["edges"] - row["changes"])
    ranked.sort(key=lambda row: (-row["idle"], natural(row["name"])))
    total = sum(row["idle"] for row in ranked)
    print(f"activity: {sum(row['flops'] for row in ranked)} flops in {len(ranked)} banks, "
          f"{len(monitor['pins'])} macro clock pins, counts in {args.out}")
    print(f"activity: {total} idle flop-edges in all, the {args.top} largest banks below")
    table = [[rank, row["name"], row["flops"], row["clock"], row["edges"], row["changes"], row["idle"],
              f"{100 * row['idle'] / total:.1f}%" if total else "-"]
             for rank, row in enumerate(ranked[:args.top], 1)]
    header = ["", "bank", "flops", "clock net", "clock edges", "change cycles", "idle flop-edges", "share"]
    for line in format_table(header, table, right_from=2):
        print(line)
    print("ACTIVITY DONE")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="judge every listed gate")
    command.add_argument("run_dir")
    command.add_argument("--allowance", required=True)
    command.set_defaults(function=check)

    command = commands.add_parser("allowance", help="write the allowance table from a run")
    command.add_argument("run_dir")
    command.add_argument("--out", required=True)
    command.add_argument("--not-judged", nargs="*", default=[])
    command.set_defaults(function=allowance_file)

    command = commands.add_parser("activity", help="write the bank and pin counts and rank the banks")
    command.add_argument("run_dir")
    command.add_argument("--out", required=True)
    command.add_argument("--top", type=int, default=40)
    command.set_defaults(function=activity)

    args = parser.parse_args()
    return args.function(args)


if __name__ == "__main__":
    sys.exit(main())
