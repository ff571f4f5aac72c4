#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout_cells import FILL_PREFIXES, KIT_LEFS, Layout, read_lef_sizes, shown

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROW_HEIGHT_UM = 0.270

# The requirement's starting figure, reported beside the flow's own target
REQUIRED_PCT = 66.0

# The floorplan sizes the outline to the target, and rounding to whole sites and an even number
# of rows moves the result by well under a point.
FLOORPLAN_TOLERANCE_PCT = 1.0

# The clock tree, timing repair and hold buffers come on top of the floorplan's cells. We allow
# them 10 points of the core, about twice what the routed partition of run R10 took (4.4 points
# at a 45% target). At the 66% starting figure that caps the final figure at 76%.
FINAL_ALLOWANCE_PCT = 10.0


def target_utilization(settings):
    with open(settings) as handle:
        match = re.search(r"^\s*set\s+target_utilization\s+([0-9.]+)", handle.read(), re.M)
    if not match:
        raise ValueError(f"{settings}: no target_utilization")
    return 100.0 * float(match.group(1))


def utilization(path, sizes):
    layout = Layout(path)
    area = 0.0
    counted = 0
    unknown = set()
    for name, master in layout.components:
        if master.startswith(FILL_PREFIXES):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, _ = sizes[master]
        area += width * height
        counted += 1
    if unknown:
        raise ValueError(f"{path}: no LEF size for {', '.join(sorted(unknown)[:5])}")
    core = layout.core_area_um2(ROW_HEIGHT_UM)
    return 100.0 * area / core, counted, area, core


def main():
    parser = argparse.ArgumentParser(description="Partition utilization against the flow's target.")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "build/esc_codec/5_scan.def"))
    parser.add_argument("--final", default=os.path.join(ROOT, "build/esc_codec/final/esc_codec.def"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/esc_codec/settings/1_floorplan.tcl"))
    parser.add_argument("--lef", nargs="+", default=KIT_LEFS)
    args = parser.parse_args()

    failures = 0

    def item(passed, text):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    try:
        target = target_utilization(args.settings)
        sizes = read_lef_sizes(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("VERDICT FAIL")
        return 1
    limit = target + FINAL_ALLOWANCE_PCT
    print(f"INFO target {target:.1f}% from {shown(args.settings)}")

    figures = {}
    for stage, path in (("floorplan", args.floorplan), ("final", args.final)):
        try:
            figures[stage] = utilization(path, sizes)
        except (OSError, ValueError) as error:
            item(False, f"{stage}: {error}")
            continue
        percent, counted, area, core = figures[stage]
        print(f"INFO {stage} {shown(path)}: {counted} cells and macros, {area:.1f} um2 over a core of {core:.1f} um2")

    if "floorplan" in figures:
        percent = figures["floorplan"][0]
        item(abs(percent - target) <= FLOORPLAN_TOLERANCE_PCT,
             f"floorplan utilization {percent:.1f}% (target {target:.1f}% within {FLOORPLAN_TOLERANCE_PCT:.1f})")
    if "final" in figures:
        percent = figures["final"][0]
        item(percent <= limit, f"final utilization {percent:.1f}% (at most {limit:.1f}%, the target and {FINAL_ALLOWANCE_PCT:.0f} points)")
    for stage, (percent, _, _, _) in figures.items():
        print(f"INFO {stage} utilization {percent:.1f}% against the required starting figure of {REQUIRED_PCT:.0f}% "
              f"({percent - REQUIRED_PCT:+.1f} points)")

    print(f"VERDICT {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
