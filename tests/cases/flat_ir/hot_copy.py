#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hot_copy.py: power table with one partition copy scaled up
# ----------------------------------------------------------------------------
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--copy", default="u_part0")
parser.add_argument("--scale", type=float, default=20.0)
args = parser.parse_args()

path = os.path.join(args.folder, "power.tsv")
with open(path) as channel:
    header = channel.readline()
    rows = [line.rstrip("\n").split("\t") for line in channel]

before = 0.0
scaled = 0
for row in rows:
    if row[1] == args.copy:
        before += float(row[2])
        row[2] = f"{float(row[2]) * args.scale:.6e}"
        scaled += 1
if scaled == 0:
    raise SystemExit(f"no instance of {args.copy} in {path}")

with open(path, "w") as channel:
    channel.write(header)
    channel.writelines("\t".join(row) + "\n" for row in rows)
print(f"{args.copy}: {scaled} instances, {before * 1e3:.2f} mW scaled by {args.scale:g}")
