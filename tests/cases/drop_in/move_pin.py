#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py: top DEF with one port moved along its edge or onto another
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--pin", default="trigger")
parser.add_argument("--tracks", type=int, default=1)
parser.add_argument("--edge", choices=("north", "south"), help="put the port on this edge at the same x")
args = parser.parse_args()

with open(args.def_file) as channel:
    text = channel.read()

# pin statement, its layer and placement
start = re.search(rf"^\s*- {re.escape(args.pin)} \+ NET ", text, re.M)
if not start:
    sys.exit(f"no pin {args.pin} in {args.def_file}")
end = text.index(";", start.end())
pin = text[start.start():end]
layer = re.search(r"\+ LAYER (\S+)", pin).group(1)
place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin)
x, y = int(place.group(2)), int(place.group(3))
die = [int(value) for value in re.search(r"^DIEAREA (.*);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]

# A port moved onto the north or south edge keeps its x and its shapes.
if args.edge:
    inset = max(die[1::2]) - y if y > (min(die[1::2]) + max(die[1::2])) / 2 else y - min(die[1::2])
    y = max(die[1::2]) - inset if args.edge == "north" else min(die[1::2]) + inset
    moved = pin[:place.start(2)] + f"{x} {y}" + pin[place.end(3):]
    text = text[:start.start()] + moved + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as channel:
        channel.write(text)
    print(f"{args.pin} moved onto the {args.edge} edge at ( {x} {y} )")
    sys.exit(0)

# A port moves along its nearest edge by the pitch of its layer's tracks in
# that direction.
to_north_south = min(y - min(die[1::2]), max(die[1::2]) - y)
to_east_west = min(x - min(die[0::2]), max(die[0::2]) - x)
axis = "X" if to_north_south <= to_east_west else "Y"
step = int(re.search(rf"^TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {re.escape(layer)} ;", text, re.M).group(1))
if axis == "X":
    x += args.tracks * step
else:
    y += args.tracks * step
moved = pin[:place.start(2)] + f"{x} {y}" + pin[place.end(3):]
text = text[:start.start()] + moved + text[end:]

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
print(f"{args.pin} moved {args.tracks} {layer} track of {step} along {axis} to ( {x} {y} )")
