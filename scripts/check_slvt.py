#!/usr/bin/env python3
import argparse
import os
import sys

from layout_cells import Layout, logic_cell, shown

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PCT = 28.0
LEVELS = ("esc_codec", "chiffchaff_esc")


def default_def(level):
    final = os.path.join(ROOT, "build", level, "final", f"{level}.def")
    placed = os.path.join(ROOT, "build", level, "7_detail_place.def")
    return final if os.path.exists(final) else placed


def slvt_share(path):
    """SLVT cells over the level's own standard cells, without fillers, decaps and taps."""
    cells = 0
    slvt = 0
    for _, master in Layout(path).components:
        if "_ASAP7_75t_" not in master or not logic_cell(master):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if cells == 0:
        raise ValueError(f"{path}: no standard cells")
    return slvt, cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level.")
    parser.add_argument("layouts", nargs="*", metavar="LEVEL=DEF",
                        help="levels and their DEF; by default every level's final DEF, or its placed one")
    args = parser.parse_args()
    pairs = [entry.split("=", 1) for entry in args.layouts] or [(level, default_def(level)) for level in LEVELS]

    failures = 0
    for level, path in pairs:
        try:
            slvt, cells = slvt_share(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue
        share = 100.0 * slvt / cells
        passed = share <= LIMIT_PCT
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {level}: SLVT {slvt} of {cells} cells, {share:.1f}% "
              f"(at most {LIMIT_PCT:.0f}%), from {shown(path)}")

    print(f"VERDICT {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
