#!/usr/bin/env python3
"""Cell density of the partition's placement regions: encoder lanes, decoder lanes and the middle band."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design, master_sizes, settings  # noqa: E402

ROW_HEIGHT = 0.27


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of esc_codec")
    parser.add_argument("--limit", type=float, default=0.80, help="highest density allowed in any region")
    arguments = parser.parse_args()
    design = Design(arguments.def_file)
    values = settings("esc_codec")
    sizes = master_sizes([])
    bank_width, bank_height = sizes["fakeram_256x64"]
    width, height = design.um(design.die[2]), design.um(design.die[3])
    margin, halo = float(values["core_margin"]), float(values["macro_halo"])
    row_end = 4 * bank_width + 2 * float(values["pin_channel"]) + halo
    middle = height / 2
    regions = {
        "encoder lanes (north, east of the banks)": (row_end, middle, width, height - margin),
        "decoder lanes (south, east of the banks)": (row_end, margin, width, middle),
        "middle band (between the bank rows)": (0.0, margin + bank_height + halo, row_end, height - margin - bank_height - halo),
    }

    failures = 0
    print("%-44s %10s %10s %8s" % ("region", "cells um2", "rows um2", "density"))
    for name, (x1, y1, x2, y2) in regions.items():
        rows = 0.0
        for row_x1, row_y, row_x2 in design.rows:
            y = design.um(row_y)
            if y1 <= y and y + ROW_HEIGHT <= y2:
                rows += max(0.0, min(x2, design.um(row_x2)) - max(x1, design.um(row_x1))) * ROW_HEIGHT
        cells = 0.0
        for master, x, y, _ in design.components.values():
            if x is None or master.startswith(("FILLER", "DECAP", "fakeram")):
                continue
            if x1 <= design.um(x) < x2 and y1 <= design.um(y) < y2:
                cell_width, cell_height = sizes[master]
                cells += cell_width * cell_height
        density = cells / rows if rows else float("inf")
        verdict = density <= arguments.limit
        failures += not verdict
        print("%-44s %10.0f %10.0f %7.1f%% %s" % (name, cells, rows, 100 * density, "ok" if verdict else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
