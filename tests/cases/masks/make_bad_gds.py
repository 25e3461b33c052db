#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_gds.py: GDS copy with one shape of one cell moved
# ----------------------------------------------------------------------------
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--cell", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype, such as 1/0")
parser.add_argument("--shape", type=int, default=0, help="index among the cell's shapes on the layer")
parser.add_argument("--um", type=float, required=True, help="shift to the right")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.cell):
    sys.exit(f"make_bad_gds: no cell {args.cell} in {args.gds}")
layer, datatype = (int(field) for field in args.layer.split("/"))
index = layout.find_layer(layer, datatype)
if index is None:
    sys.exit(f"make_bad_gds: no layer {args.layer} in {args.gds}")

# Shapes other than texts, in the order of the file
shapes = layout.cell(args.cell).shapes(index)
candidates = [shape for shape in shapes.each() if not shape.is_text()]
if args.shape >= len(candidates):
    sys.exit(f"make_bad_gds: {args.cell} has {len(candidates)} shapes on {args.layer}")
shape = candidates[args.shape]
before = shape.bbox()
shapes.transform(shape, db.Trans(int(round(args.um / layout.dbu)), 0))

layout.write(args.out)
print(f"make_bad_gds: {args.cell} {args.layer} shape at {before.to_dtype(layout.dbu)} "
      f"moved by {args.um} um into {args.out}")
