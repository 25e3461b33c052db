#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_delay.py: top netlist with delay cells on a partition clock
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "scan_shift"))
import netlist as netlists  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--part", default="u_part3")
parser.add_argument("--pin", default="clk_core")
parser.add_argument("--cells", type=int, default=2)
parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
args = parser.parse_args()


def spelled(net):
    return net + " " if net.startswith("\\") else net


# The partition's clock pin is moved behind a chain of delay cells that the
# top's tree never balanced, so its registers see every edge late.
design = netlists.Netlist(args.netlist)
part = args.part if args.part in design.instances else "\\" + args.part
if part not in design.instances:
    sys.exit(f"no instance {args.part} in {args.netlist}")
source = design.net(part, args.pin)
base = args.part.replace(".", "_")
nets = [f"{base}_{args.pin}_delayed_{index}" for index in range(args.cells)]

with open(args.netlist) as channel:
    text = channel.read()
text = netlists.rewire(text, part, args.pin, nets[-1])

wires = "".join(f" wire {net};\n" for net in nets)
first_wire = re.search(r"^\s*wire\s", text, re.M)
if not first_wire:
    sys.exit(f"no wire declaration in {args.netlist}")
text = text[:first_wire.start()] + wires + text[first_wire.start():]

cells = ""
for index, net in enumerate(nets):
    before = source if index == 0 else nets[index - 1]
    cells += f" {args.cell} {base}_{args.pin}_delay_{index} (.A({spelled(before)}),\n    .X({net}));\n"
end = text.rindex("endmodule")
text = text[:end] + cells + text[end:]

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write(text)
print(f"{args.part}.{args.pin} now from {source} through {args.cells} {args.cell}")
