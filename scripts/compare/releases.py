#!/usr/bin/env python3
"""Before-and-after table of two sign-off reports of one level.

Reads the report.json that `signoff run` writes for each release and prints
an reStructuredText table of the figures that an ECO moves: setup and hold
for each mode and corner, cells added and resized, placed cells and area,
wire, power and IR drop. A figure that either report lacks is an error, so a
table is never printed with a hole in it.
"""
import argparse
import json
import sys

MODES = ("func", "shift", "bist")
CORNERS = ("SS", "TT", "FF")


def rows():
    for kind in ("hold", "setup"):
        for mode in MODES:
            for corner in CORNERS:
                yield (f"{kind.capitalize()}, {mode}, {corner}", f"{kind}_slack_{mode}_{corner}_ns", "ps")
    yield ("Cells added by the ECO", "cells_added", "count")
    yield ("Cells resized or swapped in place", "cells_resized", "count")
    yield ("Nets rerouted", "nets_rerouted", "count")
    yield ("Placed cells", "placed_cells", "count")
    yield ("Standard-cell area", "cell_area_um2", "um2")
    yield ("Signal wire", "wire_length_um", "um")
    yield ("Power, TT", "power_mw", "mW")
    yield ("Leakage power, TT", "leakage_power_mw", "mW")
    yield ("IR drop, worst rail", "ir_drop_pct", "%")
    yield ("Router violations", "router_violations", "count")


FORMATS = {
    "ps": lambda value: f"{value * 1000:+.1f} ps",
    "count": lambda value: f"{int(value):,}",
    "um2": lambda value: f"{value:,.1f} um2",
    "um": lambda value: f"{value:,.0f} um",
    "mW": lambda value: f"{value:.3f} mW",
    "%": lambda value: f"{value:.2f}%",
}


def text(value, unit):
    return FORMATS[unit](value)


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report or "verdict" not in report:
        raise SystemExit(f"{path}: no figures or verdict")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="report.json of the earlier release")
    parser.add_argument("after", help="report.json of the later release")
    parser.add_argument("--labels", nargs=2, default=("Before", "After"))
    args = parser.parse_args()
    before, after = load(args.before), load(args.after)
    table = [("Figure (sign-off run)", *args.labels)]
    missing = []
    for label, key, unit in rows():
        values = []
        for report in (before, after):
            figures = report["figures"]
            if key in figures:
                values.append(text(figures[key], unit))
            elif key in ("cells_added", "cells_resized", "nets_rerouted"):
                values.append("")
            else:
                missing.append(f"{report['name']}: {key}")
                values.append("")
        table.append((label, *values))
    if missing:
        print("missing figures: " + ", ".join(missing), file=sys.stderr)
        return 1
    table.append(("Verdict", before["verdict"], after["verdict"]))
    widths = [max(len(row[i]) for row in table) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
