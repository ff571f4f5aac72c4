#!/usr/bin/env python3
"""Hold each level's named reference register to the mean clock arrival at every corner."""
import argparse
import os
import sys

from layout_cells import shown

BAR_PS = 5.0
COLUMNS = ["reference_pin", "registers", "mean_ps", "reference_ps", "offset_ps"]


def read_offset(path):
    """The one row of a table written by flow/reference_offset.tcl."""
    header = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if header is None:
                if words != COLUMNS:
                    raise ValueError(f"{shown(path)}:{number}: unexpected header {words}")
                header = words
                continue
            if len(words) != len(COLUMNS):
                raise ValueError(f"{shown(path)}:{number}: unparsed line: {line.strip()}")
            rows.append(dict(zip(COLUMNS, words)))
    if len(rows) != 1:
        raise ValueError(f"{shown(path)} holds {len(rows)} rows, not one")
    row = rows[0]
    row["offset_ps"] = float(row["offset_ps"])
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="TSV files of flow/reference_offset.tcl, one a level and corner")
    parser.add_argument("--bar", type=float, default=BAR_PS, help="largest offset in ps either way")
    args = parser.parse_args()
    failures = 0
    for path in args.tables:
        name = os.path.basename(path).removesuffix(".tsv")
        try:
            row = read_offset(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        verdict = "PASS" if abs(row["offset_ps"]) <= args.bar else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {name}: {row['reference_pin']} is {row['offset_ps']:+.1f} ps from the mean of "
              f"{row['registers']} registers (bar {args.bar:.1f} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
