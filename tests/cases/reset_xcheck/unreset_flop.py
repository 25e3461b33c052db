#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unreset_flop.py: partition netlist with the out_valid register unreset
# ----------------------------------------------------------------------------
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "scan_shift"))
import netlist as netlists  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--port", default="out_valid")
args = parser.parse_args()

# Walk back from the port through buffers to the register that drives it.
design = netlists.Netlist(args.netlist)
net = args.port
for _ in range(16):
    found = design.driver(net)
    if found is None:
        sys.exit(f"no driver of {net}")
    name, pin = found
    if pin == "Q":
        break
    net = design.net(name, "A")
else:
    sys.exit(f"no register behind {args.port}")

# The register takes back its own output, so it keeps its start value of X
# through reset.
with open(args.netlist) as channel:
    text = channel.read()
text = netlists.rewire(text, name, "D", design.net(name, "Q"))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
print(f"{args.port}: {name} holds its own output")
