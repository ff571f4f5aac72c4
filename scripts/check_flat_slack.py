#!/usr/bin/env python3
"""Hold flat timing across both levels to zero setup and hold slack in every scene, unless signoff/pending lists it."""

import argparse
import csv
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KEY = "flat_slack"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", default=os.path.join(ROOT, "build", "flat", "summary.tsv"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    arguments = parser.parse_args()
    with open(arguments.pending) as handle:
        listed = any(line.split()[:1] == [KEY] for line in handle)
    try:
        with open(arguments.summary) as handle:
            rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    except OSError as error:
        print("FAIL    %s" % error)
        return 1
    scenes = {row["scene"]: row for row in rows}
    missing = [scene for scene in ("func_ss", "func_ff", "shift_ss", "shift_ff") if scene not in scenes]
    if missing:
        print("FAIL    no row for %s in %s" % (", ".join(missing), arguments.summary))
        return 1
    failing = 0
    for scene, row in scenes.items():
        setup, hold = float(row["wns_ps"]), float(row["hold_ps"])
        met = setup >= 0 and hold >= 0
        failing += not met
        print("%s %s flat WNS %+.1f ps, hold %+.1f ps" % ("ok     " if met else ("pending" if listed else "FAIL   "), scene, setup, hold))
    if listed and not failing:
        print("FAIL    nothing fails under the pending row %s: remove the row" % KEY)
        return 1
    return 1 if failing and not listed else 0


if __name__ == "__main__":
    sys.exit(main())
