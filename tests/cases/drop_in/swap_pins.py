#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_pins.py: top DEF with two ports in each other's places
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--pins", nargs=2, required=True)
args = parser.parse_args()

with open(args.def_file) as channel:
    text = channel.read()

# Only the placements change hands, so each port keeps its own shapes.
places = []
for name in args.pins:
    start = re.search(rf"^\s*- {re.escape(name)} \+ NET ", text, re.M)
    if not start:
        sys.exit(f"no pin {name} in {args.def_file}")
    end = text.index(";", start.end())
    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text[start.start():end])
    places.append((start.start() + place.start(2), start.start() + place.end(3), place.group(2), place.group(3)))

(a0, a1, ax, ay), (b0, b1, bx, by) = sorted(places)
text = text[:a0] + f"{bx} {by}" + text[a1:b0] + f"{ax} {ay}" + text[b1:]

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
print(f"{args.pins[0]} and {args.pins[1]} swapped places")
