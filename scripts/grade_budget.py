#!/usr/bin/env python3
"""Estimate a speed grade's partition port budgets from one routed assembly at another period.

On the same floorplan the delay outside the partition (the spine's or the top's wires, buffers
and logic up to the partition pin) stays as it was measured, and so does the delay inside
it (the partition's own logic from the pin to its register), since both are set by distance and
logic depth, not by the period. Each SDC port group then gets

    budget = outside + (period - uncertainty - outside - inside) / 2

with outside the group's measured maximum (scripts/rebudget.py with zero margins, at the old
period) and inside its worst bit timed alone, old period - uncertainty - old budget - own setup
slack at SS. A negative remainder is shared the same way, so both sides must find half of it.
Minimum delays hold the other side's earliest change, which the period does not move, so they
are kept as given.
"""
import argparse
import sys

import os
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rebudget import read_budgets  # noqa: E402


class Failure(Exception):
    pass


def rows(path):
    """Rows of a TSV whose first line that is no comment names the columns."""
    header = None
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if header is None:
                header = words
                continue
            if len(words) != len(header):
                raise Failure(f"{path}:{number}: {len(words)} fields, the header has {len(header)}")
            found.append(dict(zip(header, words)))
    if header is None:
        raise Failure(f"{path} holds no table")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--measured", required=True, help="scripts/rebudget.py --out TSV at the old period, zero margins")
    parser.add_argument("--alone", required=True, help="port_bits_alone.tsv of the partition timed alone at the old period")
    parser.add_argument("--sdc", required=True, help="the partition's SDC at the old period")
    parser.add_argument("--old-period", type=float, required=True, help="ps")
    parser.add_argument("--period", type=float, required=True, help="the grade's period, ps")
    parser.add_argument("--uncertainty", type=float, default=30.0, help="setup uncertainty, ps")
    parser.add_argument("--groups", nargs="+", required=True, help="SDC port groups to budget")
    args = parser.parse_args()
    try:
        groups, budgets = read_budgets(args.sdc)
        measured = rows(args.measured)
        group_of = {row["name"]: row["group"] for row in measured if row["kind"] == "port"}
        outside = {row["name"]: row for row in measured if row["kind"] == "group"}
        old_max = {}
        for command, bounds, value, group in budgets:
            if "max" in bounds:
                old_max[group] = value
        inside = {}
        for row in rows(args.alone):
            group = group_of.get(row["group"])
            if group is None:
                raise Failure(f"{args.alone}: port {row['port']} is in no group of {args.measured}")
            if row["setup_func_ss"] in ("-", ""):
                continue
            delay = args.old_period - args.uncertainty - old_max[group] - float(row["setup_func_ss"])
            if group not in inside or delay > inside[group][0]:
                inside[group] = (delay, row["port"])
        print("group\tdirection\toutside_ps\toutside_bit\tinside_ps\tinside_bit\tremainder_ps\tbudget_max_ps")
        for group in args.groups:
            if group not in outside or group not in inside:
                raise Failure(f"group {group} has no measured outside or inside delay")
            row = outside[group]
            out_ps = float(row["measured_max_ps"])
            in_ps, in_bit = inside[group]
            remainder = args.period - args.uncertainty - out_ps - in_ps
            budget = round(out_ps + remainder / 2)
            print(f"{group}\t{row['direction']}\t{out_ps:.1f}\t{row['max_bit']} ({row['max_instance']})\t"
                  f"{in_ps:.1f}\t{in_bit}\t{remainder:.1f}\t{budget}")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
