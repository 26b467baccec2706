import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer", default="10/0")
parser.add_argument("--shift", type=float, default=1.0, help="um in x")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
number, datatype = (int(value) for value in args.layer.split("/"))
index = layout.find_layer(number, datatype)
if top is None or index is None:
    sys.exit(f"gds_moved_copy: no cell {args.top} or layer {args.layer} in {args.gds}")

# the top-level shape nearest the die centre
centre = top.bbox().center()
nearest = min(top.shapes(index).each(), key=lambda shape: shape.bbox().center().distance(centre), default=None)
if nearest is None:
    sys.exit(f"gds_moved_copy: no shape on {args.layer} in {args.top}")
print(f"moved {nearest.bbox()} on {args.layer} by {args.shift} um in x")
nearest.transform(db.Trans(db.Vector(round(args.shift / layout.dbu), 0)))
layout.write(args.out)
