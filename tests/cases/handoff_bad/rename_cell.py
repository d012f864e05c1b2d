import sys

import klayout.db as db

source, target, old, new = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
cell = layout.cell(old)
if cell is None:
    sys.exit(f"{source} has no cell {old}")
cell.name = new
layout.write(target)
print(f"{target}: cell {old} renamed {new}")
