#!/usr/bin/env python3
import glob
import json
import sys

design = json.load(open(sys.argv[1]))
files = []
for pattern in design.get("verilog") or design["files"]:
    files += sorted(glob.glob(pattern)) or [pattern]
print(" ".join(files))
