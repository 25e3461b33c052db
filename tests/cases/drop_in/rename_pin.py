#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rename_pin.py: partition abstract with one pin renamed
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--pin", default="cfg_addr[0]")
parser.add_argument("--name", default="cfg_address[0]")
args = parser.parse_args()

with open(args.lef) as channel:
    text = channel.read()

pattern = re.compile(rf"^(\s*(?:PIN|END) ){re.escape(args.pin)}$", re.M)
text, count = pattern.subn(lambda match: match.group(1) + args.name, text)
if count != 2:
    sys.exit(f"pin {args.pin} found {count} times in {args.lef}, its PIN and END expected")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
print(f"{args.pin} renamed {args.name}")
