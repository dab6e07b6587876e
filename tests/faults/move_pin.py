#!/usr/bin/env python3
# Deliberate test bug: moves one pin of a built pin-order view, as a layout with that pin moved
# would write it. The rebuilt check must then find the view unequal to the committed copy.
import sys

path = sys.argv[1]
with open(path) as view:
    lines = view.read().splitlines()

# smem_tvalid one pin pitch further east along the north edge
for number, line in enumerate(lines):
    fields = line.split(",")
    if fields[0] == "smem_tvalid":
        fields[4] = f"{float(fields[4]) + 0.576:.3f}"
        lines[number] = ",".join(fields)
        break
else:
    sys.exit(f"move_pin: no smem_tvalid row in {path}")

with open(path, "w") as view:
    view.write("\n".join(lines) + "\n")
print(f"move_pin: smem_tvalid moved in {path}")
