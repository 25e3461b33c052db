#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stack_groups.py: DEF with every spare group moved onto the first one
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--prefix", required=True)
args = parser.parse_args()

with open(args.def_file) as channel:
    text = channel.read()

# Each spare keeps its offset inside its own group, so that only the group
# locations change.
component = re.compile(r"^(\s*- (" + re.escape(args.prefix) + r"g(\d+)_\w+) \S+.*?\+ PLACED \( )(-?\d+) (-?\d+)( \))",
                       re.M)
matches = list(component.finditer(text))
if not matches:
    sys.exit(f"stack_groups: no component named {args.prefix}* in {args.def_file}")
first = {}
for match in matches:
    group = int(match.group(3))
    first.setdefault(group, (int(match.group(4)), int(match.group(5))))
anchor = first[min(first)]


def move(match):
    group = int(match.group(3))
    x = int(match.group(4)) - first[group][0] + anchor[0]
    y = int(match.group(5)) - first[group][1] + anchor[1]
    return f"{match.group(1)}{x} {y}{match.group(6)}"


moved = component.sub(move, text)
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(moved)
print(f"stack_groups: {len(matches)} spares of {len(first)} groups moved onto group {min(first)}")
