#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# literal_escape.py: SAIF with one escaped name kept verbatim
# ----------------------------------------------------------------------------
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("saif")
parser.add_argument("out")
parser.add_argument("--instance", default="u_part0")
args = parser.parse_args()

# The first bus-bit net of the instance keeps the backslash of the Verilog
# escaped name as a character of its own, so it names a net that the
# netlist does not have.
with open(args.saif) as channel:
    lines = channel.read().split("\n")
inside = False
edited = None
for index, line in enumerate(lines):
    if line.startswith("(INSTANCE "):
        inside = line.split()[1].replace("\\", "") == args.instance
    elif inside and line.startswith("(") and "\\[" in line.split()[0]:
        name = line.split()[0][1:]
        lines[index] = "(\\\\" + line[1:]
        edited = name
        break
if edited is None:
    raise SystemExit(f"{args.saif}: no bus-bit net in {args.instance}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as channel:
    channel.write("\n".join(lines))
print(f"{args.instance}: net {edited} now written \\\\{edited}")
