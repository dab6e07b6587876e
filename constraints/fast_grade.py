#!/usr/bin/env python3
"""Writes the fast grade's functional constraints from the base grade's.

constraints/func.sdc is the one source of the functional constraints. The fast grade's file,
constraints/func_fast.sdc, is that file with the clk_srch period alone changed, from 930 ps
(1.0752 GHz) to 813.8 ps (1.2288 GHz): in the clock's definition and in every bound that is one
clk_srch period (set_max_delay -ignore_clock_latency 930). Every other line is copied as it is.

    python3 constraints/fast_grade.py           writes constraints/func_fast.sdc
    python3 constraints/fast_grade.py --check   fails when the committed file differs
"""
import argparse
import pathlib
import re
import sys

BASE_PS = "930"
FAST_PS = "813.8"
ROOT = pathlib.Path(__file__).resolve().parent
SOURCE = ROOT / "func.sdc"
TARGET = ROOT / "func_fast.sdc"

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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="compare with the committed file, write nothing")
    args = parser.parse_args()
    text = fast_text(SOURCE.read_text())
    if args.check:
        if not TARGET.exists():
            sys.exit(f"fast_grade: FAIL, {TARGET.name} is missing")
        if TARGET.read_text() != text:
            sys.exit(f"fast_grade: FAIL, {TARGET.name} differs from what {SOURCE.name} gives (make constraints)")
        print(f"fast_grade: PASS, {TARGET.name} is {SOURCE.name} at {FAST_PS} ps")
        return
    TARGET.write_text(text)
    print(f"fast_grade: wrote {TARGET.name}")


if __name__ == "__main__":
    main()
