#!/usr/bin/env python3
"""SLVT cells of one level's layout by the unit that their instance names give, a report for the timing plan.

Cells that synthesis and repair added without a unit's name (repair buffers, remapped gates)
form a group of their own, so every cell is counted once.
"""
import argparse
import re
import sys

from layout_cells import Layout, logic_cell, shown

# Name patterns of each group, the first that matches wins
GROUPS = (
    ("lane loops", r"^u_(en|de)coder\.gen_lane\["),
    ("encode and decode arrays, shared", r"^u_(en|de)coder\."),
    ("SRAM banks and table store", r"^(gen_(enc|dec)_bank\[|u_table_store\.)"),
    ("table registers", r"^u_(enc|dec)_table\."),
    ("partition ports", r"^(gen_(tx|rx)_port\[|u_ing_port\.|u_egr_port\.)"),
    ("spine lanes", r"^g_lane\["),
    ("spine host ports", r"^u_host_(in|out)\."),
    ("other named units", r"^u_"),
    ("repair and remapped cells, no unit", r""),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="a level's DEF")
    args = parser.parse_args()
    try:
        counts = {name: [0, 0] for name, _ in GROUPS}
        for instance, master in Layout(args.layout).components:
            if "_ASAP7_75t_" not in master or not logic_cell(master):
                continue
            for name, pattern in GROUPS:
                if re.search(pattern, instance):
                    counts[name][0] += 1
                    counts[name][1] += master.endswith("_SL")
                    break
        total = sum(cells for cells, _ in counts.values())
        slvt = sum(fast for _, fast in counts.values())
        if total == 0:
            raise ValueError(f"{args.layout}: no standard cells")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"SLVT by unit of {shown(args.layout)}")
    print(f"{'group':40s} {'cells':>8s} {'SLVT':>7s} {'own %':>7s} {'of level %':>11s}")
    for name, _ in GROUPS:
        cells, fast = counts[name]
        if cells == 0:
            continue
        print(f"{name:40s} {cells:8d} {fast:7d} {100.0 * fast / cells:7.1f} {100.0 * fast / total:11.2f}")
    print(f"{'level':40s} {total:8d} {slvt:7d} {100.0 * slvt / total:7.1f} {100.0 * slvt / total:11.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
