#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_straps.py: flat DEF with one copy's supply pin straps cut
# ----------------------------------------------------------------------------
import argparse
import csv
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--copy", default="u_part0")
parser.add_argument("--keep", type=int, default=1)
args = parser.parse_args()

with open(os.path.join(args.folder, "copies.tsv")) as channel:
    box = next(row for row in csv.DictReader(channel, delimiter="\t") if row["copy"] == args.copy)
x0, y0, x1, y1 = (int(box[key]) for key in ("x0", "y0", "x1", "y1"))
with open(os.path.join(args.folder, "probes.tsv")) as channel:
    layers = {row["layer"] for row in csv.DictReader(channel, delimiter="\t")}

# The straps are the straight paths of the pin layer inside the copy. The
# westmost ones of each net are kept, so the copy is fed from one side. The
# vias that land on a cut strap go too, or they would be left floating.
path = re.compile(r"^\s*NEW (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*(;?)\s*$")
via = re.compile(r"^\s*NEW \S+ \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (\S+)\s*(;?)\s*$")
flat = os.path.join(args.folder, "flat.def")
with open(flat) as channel:
    lines = channel.readlines()

landing = set()
straps = {}
net = None
for number, line in enumerate(lines):
    definition = re.match(r"^\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
    if definition and (definition.group(2) in layers or definition.group(3) in layers):
        landing.add(definition.group(1))
    start = re.match(r"^\s*- (\S+) ", line)
    if start:
        net = start.group(1)
    match = path.match(line)
    if not match or match.group(1) not in layers:
        continue
    width = int(match.group(2))
    xa, ya, xb, yb = (int(value) for value in match.group(3, 4, 5, 6))
    if x0 <= min(xa, xb) and max(xa, xb) <= x1 and y0 <= min(ya, yb) and max(ya, yb) <= y1:
        half = width // 2
        box = (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
        straps.setdefault(net, []).append((min(xa, xb), number, box))

cut = []
for net, found in straps.items():
    for _, number, box in sorted(found)[args.keep:]:
        cut.append((number, box))
if not cut:
    raise SystemExit(f"no strap of {args.copy} found in {flat}")

boxes = [box for _, box in cut]
vias = 0
for number, line in enumerate(lines):
    match = via.match(line)
    if not match or match.group(3) not in landing:
        continue
    x, y = int(match.group(1)), int(match.group(2))
    if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
        cut.append((number, None))
        vias += 1

for number, _ in cut:
    lines[number] = "      ;\n" if lines[number].rstrip().endswith(";") else ""

with open(flat, "w") as channel:
    channel.writelines(lines)
counts = ", ".join(f"{net} {len(found)}" for net, found in straps.items())
print(f"{args.copy}: {len(cut) - vias} straps cut of {counts}, {args.keep} kept per net, {vias} vias on them removed")
