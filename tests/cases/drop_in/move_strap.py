#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_strap.py: partition abstract with one supply strap moved
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--pin", default="VDD")
parser.add_argument("--strap", type=int, default=0)
parser.add_argument("--um", default="2.28")
args = parser.parse_args()

with open(args.lef) as channel:
    text = channel.read()

start = re.search(rf"^\s*PIN {re.escape(args.pin)}$", text, re.M)
end = re.search(rf"^\s*END {re.escape(args.pin)}$", text, re.M)
if not start or not end:
    sys.exit(f"no pin {args.pin} in {args.lef}")
rects = list(re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text[start.end():end.start()]))
if args.strap >= len(rects):
    sys.exit(f"pin {args.pin} has {len(rects)} shapes")
rect = rects[args.strap]
x0, y0, x1, y1 = (Decimal(value) for value in rect.groups())
shift = Decimal(args.um)
moved = f"RECT  {format(x0 + shift, 'f')} {y0} {format(x1 + shift, 'f')} {y1} ;"
at = start.end() + rect.start()
text = text[:at] + moved + text[start.end() + rect.end():]

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
print(f"{args.pin} shape {args.strap} moved {args.um} um along x: {moved}")
