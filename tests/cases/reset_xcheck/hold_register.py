#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_register.py: top netlist with one named register holding its output
# ----------------------------------------------------------------------------
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "scan_shift"))
import netlist as netlists  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--instance", required=True)
args = parser.parse_args()

design = netlists.Netlist(args.netlist)
if args.instance not in design.instances:
    sys.exit(f"no instance {args.instance}")

# The register takes back its own output, so it keeps its start value of X
# through reset.
with open(args.netlist) as channel:
    text = channel.read()
text = netlists.rewire(text, args.instance, "D", design.net(args.instance, "Q"))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
print(f"{args.instance} holds its own output")
