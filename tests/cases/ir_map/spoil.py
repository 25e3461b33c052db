#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spoil.py: bad copies of a solver voltage file
# ----------------------------------------------------------------------------
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--mode", required=True,
                    choices=["truncate", "drop_tail", "text_voltage", "stranger", "empty"])
parser.add_argument("--line", type=int, default=5000)
args = parser.parse_args()

with open(args.source) as channel:
    lines = channel.readlines()
if len(lines) <= args.line:
    raise SystemExit(f"{args.source} has {len(lines)} lines, line {args.line} asked for")
os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)

# The file is cut in the middle of a line, as a full disk or a killed solve leaves it.
if args.mode == "truncate":
    text = "".join(lines[:args.line]) + lines[args.line][:len(lines[args.line]) // 2]

# The file ends on a whole line, so only the count of instances shows the loss.
elif args.mode == "drop_tail":
    text = "".join(lines[:args.line])

elif args.mode == "text_voltage":
    fields = lines[args.line - 1].rstrip("\n").split(",")
    fields[5] = fields[5][:3] + "x" + fields[5][4:]
    lines[args.line - 1] = ",".join(fields) + "\n"
    text = "".join(lines)

elif args.mode == "stranger":
    fields = lines[args.line - 1].split(",")
    fields[0] = "u_not_in_layout"
    lines[args.line - 1] = ",".join(fields)
    text = "".join(lines)

else:
    text = ""

with open(args.target, "w") as channel:
    channel.write(text)
print(f"{args.mode}: {args.target}, {text.count(chr(10))} lines from {len(lines)}")
