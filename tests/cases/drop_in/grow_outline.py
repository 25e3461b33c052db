#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grow_outline.py: top DEF or partition LEF one step wider or taller
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("out")
parser.add_argument("--um", default="0.48")
parser.add_argument("--axis", choices=("x", "y"), default="x")
args = parser.parse_args()

with open(args.layout) as channel:
    text = channel.read()

# The right or top edge moves out, in the DEF's database units or the LEF's
# microns.
if args.layout.endswith(".lef"):
    if args.axis != "x":
        sys.exit("only the width of a LEF macro is grown")
    match = re.search(r"^(\s*SIZE )(\S+)( BY \S+ ;)", text, re.M)
    if not match:
        sys.exit(f"no SIZE in {args.layout}")
    width = format(Decimal(match.group(2)) + Decimal(args.um), "f")
    text = text[:match.start(2)] + width + text[match.end(2):]
    print(f"macro width {match.group(2)} um made {width} um")
else:
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        sys.exit(f"no rectangular DIEAREA in {args.layout}")
    corner = 3 if args.axis == "x" else 4
    moved = int(match.group(corner)) + int(Decimal(args.um) * units)
    text = text[:match.start(corner)] + str(moved) + text[match.end(corner):]
    print(f"die {'right' if args.axis == 'x' else 'top'} edge {match.group(corner)} made {moved}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
