#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_from_chain.py: top netlist with a partition reset from a scan flop
# ----------------------------------------------------------------------------
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "scan_shift"))
import netlist as netlists  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--part", default="u_part0")
parser.add_argument("--chain", type=int, default=16)
parser.add_argument("--position", type=int, default=300)
args = parser.parse_args()

# The reset pin of one partition is taken from a flop of a top chain, as in
# the plan before item 4 of its design review, so every 0 shifted past that
# flop resets the partition.
design = netlists.Netlist(args.netlist)
_, _, _, members = netlists.trace_chain(design, f"scan_in[{args.chain}]", "scan_out", {"vgm_part": [0] * 4})
source = members[args.position]
part = args.part if args.part in design.instances else "\\" + args.part
if part not in design.instances:
    sys.exit(f"no instance {args.part} in {args.netlist}")
with open(args.netlist) as channel:
    text = channel.read()
text = netlists.rewire(text, part, "rst_n", design.net(source, "Q"))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
print(f"{args.part}.rst_n now from {source}")
