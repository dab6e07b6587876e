#!/usr/bin/env python3
"""Prints the setup picture of a final database from the files that checks/path_table.tcl writes.

    python3 checks/path_table.py DIR [--period-ps 813.8] [--paths 20]

It gives worst slack and total negative slack, the failing endpoints by unit, a slack histogram, and
the worst distinct paths (one per pair of start and end register banks) with their logic depth and
where their time goes. It is an analysis, not a check: it fails only when an input cannot be read.
"""
import argparse
import collections
import json
import pathlib
import re
import sys

MACROS = ("fakeram", "fakeregfile")
UNCERTAINTY_PS = {"clk_srch": 30.0, "clk_smem": 40.0}


def bank(name):
    """A register bank: the instance without bit indices and the synthesis suffix."""
    name = re.sub(r"/[A-Za-z0-9_]+$", "", name)
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def unit(name, depth):
    parts = name.split("/")[0].split(".")
    if not parts[0].startswith("u_"):
        return "ports" if "/" not in name and "." not in name else "top"
    return ".".join(re.sub(r"\[\d+\]", "", part) for part in parts[:depth])


def picoseconds(seconds):
    return float(seconds) * 1e12


def breakdown(check, period_ps):
    """Splits a path's arrival into clock, cells, wire, SRAM access and the end's margin."""
    points = check["source_path"]
    clock_path = check.get("source_clock_path", [])
    launch = picoseconds(clock_path[-1]["arrival"]) if clock_path else 0.0
    parts = collections.Counter()
    depth = 0
    start_is_port = "/" not in check["startpoint"]
    first = points[0]
    if start_is_port:
        parts["port"] += picoseconds(first["arrival"]) - launch
    elif first["cell"].startswith(MACROS):
        parts["sram"] += picoseconds(first["arrival"]) - launch
    else:
        parts["cells"] += picoseconds(first["arrival"]) - launch
    previous = picoseconds(first["arrival"])
    for point in points[1:]:
        arrival = picoseconds(point["arrival"])
        step = arrival - previous
        if "capacitance" in point and point.get("instance"):
            depth += 1
            parts["sram" if point["cell"].startswith(MACROS) else "cells"] += step
        else:
            parts["wire"] += step
        previous = arrival
    end = check["endpoint"]
    end_point = points[-1]
    margin = picoseconds(check.get("margin", 0.0))
    if "/" not in end:
        parts["port"] += margin
        kind = "port"
    elif end_point.get("cell", "").startswith("ICG"):
        parts["gate setup"] += margin
        kind = "clock gate enable"
    elif end_point.get("cell", "").startswith(MACROS):
        parts["sram setup"] += margin
        kind = "SRAM input"
    else:
        parts["setup"] += margin
        kind = "flop"
    target = check.get("target_clock", "")
    uncertainty = UNCERTAINTY_PS.get(target, 0.0)
    crpr = picoseconds(check.get("crpr", 0.0))
    capture = picoseconds(check["required_time"]) - period_ps + uncertainty - crpr + margin
    if check.get("type") == "path_delay":
        capture = None
    return {
        "slack": picoseconds(check["slack"]),
        "start": check["startpoint"],
        "end": end,
        "kind": kind,
        "depth": depth,
        "launch": launch,
        "capture": capture,
        "parts": parts,
        "group": check.get("path_group", ""),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--period-ps", type=float, default=813.8)
    parser.add_argument("--paths", type=int, default=20)
    args = parser.parse_args()

    try:
        rows = (args.folder / "endpoints.tsv").read_text().splitlines()[1:]
        checks = json.loads((args.folder / "worst_paths.json").read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"path table: cannot read {args.folder}: {error}")
    slacks = {}
    for row in rows:
        fields = row.split("\t")
        if len(fields) != 2:
            sys.exit(f"path table: unparsed line in endpoints.tsv: {row!r}")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit("path table: no endpoints")

    failing = {name: slack for name, slack in slacks.items() if slack < 0}
    print(f"endpoints {len(slacks)}, worst slack {min(slacks.values()):.1f} ps, "
          f"total negative slack {sum(failing.values()):.1f} ps, failing {len(failing)}")

    print("\nfailing endpoints by unit")
    by_unit = collections.defaultdict(list)
    for name, slack in failing.items():
        by_unit[unit(name, 2)].append(slack)
    for name, values in sorted(by_unit.items(), key=lambda item: min(item[1])):
        print(f"  {name:40s} {len(values):6d} endpoints, worst {min(values):7.1f} ps, tns {sum(values):9.1f} ps")

    print("\nslack histogram (ps)")
    edges = [-80, -60, -40, -20, 0, 20, 40, 60, 80, 100]
    counts = collections.Counter()
    for slack in slacks.values():
        index = sum(1 for edge in edges if slack >= edge)
        counts[index] += 1
    labels = [f"below {edges[0]}"] + [f"{edges[i]} to {edges[i + 1]}" for i in range(len(edges) - 1)] + [f"{edges[-1]} and up"]
    for index, label in enumerate(labels):
        print(f"  {label:14s} {counts[index]:6d}")

    print(f"\n{args.paths} worst distinct paths (one per start and end bank), ps")
    seen = set()
    shown = 0
    header = f"  {'slack':>7s} {'depth':>5s} {'launch':>6s} {'capture':>7s} {'cells':>6s} {'wire':>6s} {'sram':>5s} {'port':>5s} {'setup':>5s}  end kind / start -> end"
    print(header)
    for check in sorted(checks, key=lambda item: float(item["slack"])):
        if check.get("path_type") != "max":
            continue
        path = breakdown(check, args.period_ps)
        key = (bank(path["start"]), bank(path["end"]))
        if key in seen:
            continue
        seen.add(key)
        parts = path["parts"]
        setup = parts["setup"] + parts["gate setup"] + parts["sram setup"]
        capture = "" if path["capture"] is None else f"{path['capture']:.1f}"
        print(f"  {path['slack']:7.1f} {path['depth']:5d} {path['launch']:6.1f} {capture:>7s} {parts['cells']:6.1f} "
              f"{parts['wire']:6.1f} {parts['sram']:5.1f} {parts['port']:5.1f} {setup:5.1f}  "
              f"{path['kind']} / {path['start']} -> {path['end']}")
        shown += 1
        if shown == args.paths:
            break


if __name__ == "__main__":
    main()
