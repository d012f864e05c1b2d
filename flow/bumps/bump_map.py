#!/usr/bin/env python3
"""Write the bump map of longan_bpd: a centred array over the whole die,
VDD and VSS alternating in a checkerboard, with VDD at the south-west bump."""

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# each bump feeds about one pitch square, so the count is the die over the
# pitch, rounded
columns = round(args.width / args.pitch)
rows = round(args.height / args.pitch)
if columns < 1 or rows < 1:
    sys.exit(f"no bump fits a {args.width} x {args.height} um die")

x0 = (args.width - (columns - 1) * args.pitch) / 2
y0 = (args.height - (rows - 1) * args.pitch) / 2
with open(args.output, "w", newline="") as out:
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["bump", "net", "column", "row", "x_um", "y_um", "pad_um"])
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            writer.writerow([f"B{row}_{column}", net, column, row,
                             f"{x0 + column * args.pitch:.3f}", f"{y0 + row * args.pitch:.3f}",
                             f"{args.pad:.3f}"])
