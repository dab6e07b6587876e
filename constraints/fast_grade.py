#!/usr/bin/env python3
"""Writes the fast grade's functional constraints and design description from the base grade's.

constraints/func.sdc and design.json are the one source of each. The fast grade's copies differ in the
clk_srch period alone, 813.8 ps (1.2288 GHz) in place of 930 ps (1.0752 GHz). In func_fast.sdc that is
the clock's definition and every bound that is one clk_srch period (set_max_delay
-ignore_clock_latency 930), and in design_fast.json the clock's period and target, so that sign-off
runs every bench run at the fast period, and the name of the layout's constraints.

    python3 constraints/fast_grade.py           writes constraints/func_fast.sdc and design_fast.json
    python3 constraints/fast_grade.py --check   fails when a committed copy differs
"""
import argparse
import json
import pathlib
import re
import sys

BASE_PS = "930"
FAST_PS = "813.8"
ROOT = pathlib.Path(__file__).resolve().parent
SOURCE = ROOT / "func.sdc"
TARGET = ROOT / "func_fast.sdc"
DESIGN = ROOT.parent / "design.json"
DESIGN_TARGET = ROOT.parent / "design_fast.json"

# Each pattern with the number of lines that it must change: a source that has more or fewer such
# lines is not the file this script was written for, and nothing is written.
RULES = [
    (re.compile(r"^(create_clock -name clk_srch -period )930( .*)$"), 1),
    (re.compile(r"^(set_max_delay -ignore_clock_latency )930( .*)$"), 4),
    (re.compile(r"^(# clk_srch, )1\.0752 GHz, the base grade$"), 1),
]
REPLACEMENTS = {0: FAST_PS, 1: FAST_PS, 2: None}


def fast_text(source_text):
    counts = [0] * len(RULES)
    lines = []
    for line in source_text.splitlines():
        for index, (pattern, _) in enumerate(RULES):
            match = pattern.match(line)
            if match:
                counts[index] += 1
                if REPLACEMENTS[index] is None:
                    line = match.group(1) + "1.2288 GHz, the fast grade"
                else:
                    line = match.group(1) + REPLACEMENTS[index] + match.group(2)
                break
        lines.append(line)
    for (pattern, wanted), found in zip(RULES, counts):
        if found != wanted:
            sys.exit(f"fast_grade: {found} lines match {pattern.pattern!r} in {SOURCE.name}, expected {wanted}")
    left = [line for line in lines if re.search(r"\b930\b", line) and not line.startswith("#")]
    if left:
        sys.exit(f"fast_grade: a command still holds 930 after the change: {left[0]}")
    header = [
        "# Written by constraints/fast_grade.py from constraints/func.sdc; do not edit (make constraints).",
        f"# The fast grade: clk_srch at {FAST_PS} ps in place of {BASE_PS} ps, every other line the base grade's.",
    ]
    return "\n".join(header + lines) + "\n"


def fast_design(text):
    pattern = re.compile(r'(\{"port": "clk_srch", "period_ns": )0\.93(, "target_ns": )0\.93(\})')
    fast, count = pattern.subn(r"\g<1>0.8138\g<2>0.8138\g<3>", text)
    if count != 1:
        sys.exit(f"fast_grade: {count} clk_srch entries at 0.93 ns in {DESIGN.name}, expected 1")
    # the layout's constraints, which sign-off compares with its functional mode
    fast, count = re.subn(r'("sdc": \[)"constraints/func\.sdc"(\])', r'\g<1>"constraints/func_fast.sdc"\g<2>', fast)
    if count != 1:
        sys.exit(f"fast_grade: {count} flow entries naming constraints/func.sdc in {DESIGN.name}, expected 1")
    base, changed = json.loads(text), json.loads(fast)
    base_clock = [clock for clock in base["clocks"] if clock["port"] == "clk_srch"][0]
    base_clock.update(period_ns=0.8138, target_ns=0.8138)
    base["flow"]["sdc"] = ["constraints/func_fast.sdc"]
    if base != changed:
        sys.exit(f"fast_grade: {DESIGN.name} changed in more than the clk_srch period and its constraints")
    return fast


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="compare with the committed file, write nothing")
    args = parser.parse_args()
    outputs = [
        (TARGET, SOURCE, fast_text(SOURCE.read_text())),
        (DESIGN_TARGET, DESIGN, fast_design(DESIGN.read_text())),
    ]
    failed = 0
    for target, source, text in outputs:
        if not args.check:
            target.write_text(text)
            print(f"fast_grade: wrote {target.name}")
        elif not target.exists():
            print(f"fast_grade: FAIL, {target.name} is missing")
            failed += 1
        elif target.read_text() != text:
            print(f"fast_grade: FAIL, {target.name} differs from what {source.name} gives (make constraints)")
            failed += 1
        else:
            print(f"fast_grade: PASS, {target.name} is {source.name} at {FAST_PS} ps")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
