#!/usr/bin/env python3
"""Put the routed wiring of ECO 3's changed nets into the edit's DEF."""
import argparse
import re
import sys

# Layers and vias of the change
ALLOWED = {'M1', 'M2', 'M3', 'M4', 'VIA12', 'VIA23', 'VIA34'}


def net_entries(lines):
    """Start and end line of every entry of the NETS section, by net name."""
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith('NETS ')))
    end = lines.index('END NETS\n', start)
    name = None
    for number in range(start + 1, end):
        match = re.match(r'\s*- (\S+)', lines[number])
        if match:
            name = match.group(1)
            entries[name] = [number, None]
        if lines[number].rstrip().endswith(';') and name is not None:
            entries[name][1] = number + 1
            name = None
    return entries


def pins(text):
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+')[0]))


parser = argparse.ArgumentParser()
parser.add_argument('edit_def')
parser.add_argument('route_def')
parser.add_argument('nets')
parser.add_argument('out_def')
args = parser.parse_args()

changed = [name for name in open(args.nets).read().split() if name]
edit = open(args.edit_def).readlines()
route = open(args.route_def).readlines()
edit_entries = net_entries(edit)
route_entries = net_entries(route)

replacements = {}
for name in changed:
    if name not in edit_entries or name not in route_entries:
        sys.exit(f'eco3 splice: net {name} missing from one of the DEF files')
    old_start, old_end = edit_entries[name]
    new_start, new_end = route_entries[name]
    old_text = ''.join(edit[old_start:old_end])
    new_text = ''.join(route[new_start:new_end])
    if pins(old_text) != pins(new_text):
        sys.exit(f'eco3 splice: net {name} has other pins in the routed DEF')
    if '+ ROUTED' in old_text:
        sys.exit(f'eco3 splice: net {name} still has wiring in the edit DEF')
    if '+ ROUTED' not in new_text:
        sys.exit(f'eco3 splice: net {name} has no wiring in the routed DEF')
    layers = set(re.findall(r'(?:ROUTED|NEW)\s+(\w+)', new_text))
    layers |= set(re.findall(r'\)\s+(VIA\w+)', new_text))
    if not layers <= ALLOWED:
        sys.exit(f'eco3 splice: net {name} uses {sorted(layers - ALLOWED)}')
    replacements[old_start] = (old_end, route[new_start:new_end])

out = []
number = 0
while number < len(edit):
    if number in replacements:
        end, lines = replacements[number]
        out.extend(lines)
        number = end
    else:
        out.append(edit[number])
        number += 1
open(args.out_def, 'w').writelines(out)
print(f'eco3 splice: wiring of {len(replacements)} nets put into {args.out_def}')
