#!/usr/bin/env python3
import argparse
import os
import sys

from flat_report import number, read_table

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The budgets set from flat timing hold the boundary skew measured then, from -175.6 ps (capture
# before launch) to +110.3 ps (capture after launch), with their 60 ps of setup margin on the
# early side and 20 ps of hold margin on the late side (Timing constraints, Rebudget from flat
# timing).
EARLY_BAR_PS = 235.0
LATE_BAR_PS = 130.0


def main():
    parser = argparse.ArgumentParser(description="Clock skew across the partition boundary, from flat timing.")
    parser.add_argument("--report", default=os.path.join(ROOT, "build/flat/port_clocks.tsv"))
    parser.add_argument("--early-bar", type=float, default=EARLY_BAR_PS, help="largest skew in ps with capture before launch")
    parser.add_argument("--late-bar", type=float, default=LATE_BAR_PS, help="largest skew in ps with capture after launch")
    args = parser.parse_args()

    failures = 0

    def item(passed, text):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    try:
        run, header, rows = read_table(args.report)
        groups = {}
        for row in rows:
            skews = [number(row["skew_min_ps"]), number(row["skew_max_ps"])]
            key = (row["port"], row["instance"])
            groups.setdefault(key, []).append((row["scene"], skews, row))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL report: {error}")
        print("VERDICT FAIL")
        return 1

    # Skew read without extracted parasitics on both levels is no sign-off figure.
    for level in ("top_parasitics", "part_parasitics"):
        state = run.get(level, ["missing from the report"])
        item(state[0] == "extracted", f"{level}: {' '.join(state)}")

    measured = 0
    for (port, instance), entries in sorted(groups.items()):
        earliest = None
        latest = None
        for scene, skews, row in entries:
            for skew in skews:
                if skew is None:
                    continue
                if earliest is None or skew < earliest[0]:
                    earliest = (skew, scene)
                if latest is None or skew > latest[0]:
                    latest = (skew, scene)
        if earliest is None:
            side = "top" if all(row["top_registers"] == "0" for _, _, row in entries) else "partition"
            print(f"INFO {instance} {port}: no register on the {side} side, no skew across the boundary")
            continue
        measured += 1
        skew, scene = earliest
        if skew < 0:
            item(-skew <= args.early_bar, f"{instance} {port}: {skew:+.1f} ps at {scene} (at least -{args.early_bar:.0f})")
        skew, scene = latest
        if skew >= 0 or earliest[0] >= 0:
            item(skew <= args.late_bar, f"{instance} {port}: {skew:+.1f} ps at {scene} (at most +{args.late_bar:.0f})")

    item(measured > 0, f"{measured} port groups with registers on both sides")
    print(f"VERDICT {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
