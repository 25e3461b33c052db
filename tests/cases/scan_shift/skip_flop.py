#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# skip_flop.py: partition netlist with one flop cut out of a chain
# ----------------------------------------------------------------------------
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "scan_shift"))
import netlist as netlists  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--chain", type=int, default=0)
parser.add_argument("--position", type=int, default=200)
args = parser.parse_args()

# The flop after the skipped one takes its scan data from the skipped flop's
# own scan input, so the chain is one flop short and still shifts.
design = netlists.Netlist(args.netlist)
_, _, _, members = netlists.trace_chain(design, f"scan_in[{args.chain}]", "scan_out", {})
skipped = members[args.position]
following = members[args.position + 1]
with open(args.netlist) as channel:
    text = channel.read()
text = netlists.rewire(text, following, "SCD", design.net(skipped, "SCD"))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
print(f"chain {args.chain}: {skipped} skipped, {following} now reads {design.net(skipped, 'SCD')}")
