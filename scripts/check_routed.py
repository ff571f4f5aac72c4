#!/usr/bin/env python3
"""Hold a level's routed flow run to its router violations and its extracted slack, unless signoff/pending lists them."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def pending_items(path):
    items = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                items.add(words[0])
    return items


def router_violations(path):
    with open(path) as handle:
        counts = [int(match.group(1)) for match in re.finditer(r"^router violations (\d+)$", handle.read(), re.M)]
    if not counts:
        raise ValueError("no 'router violations' line in %s" % path)
    return counts[-1]


def update_violations(path):
    """The netlist update's router count, or None where the level took no new netlist."""
    with open(path) as handle:
        text = handle.read()
    counts = [int(match.group(1)) for match in re.finditer(r"^router violations (\d+)$", text, re.M)]
    if counts:
        return counts[-1]
    if re.search(r"^update: no netlist change$", text, re.M):
        return None
    raise ValueError("%s has neither a 'router violations' line nor the update's no-change line" % path)


def eco_violations(path):
    """The ECO stage's router count, or None where its report says that it changed nothing."""
    with open(path) as handle:
        text = handle.read()
    counts = [int(match.group(1)) for match in re.finditer(r"^router violations (\d+)$", text, re.M)]
    if counts:
        return counts[-1]
    if re.search(r"^eco: no violation, no change$", text, re.M):
        return None
    raise ValueError("%s has neither a 'router violations' line nor the ECO's no-change line" % path)


def scene_slacks(path):
    """The last scene table of a stage report: scene -> (WNS, hold) in ps."""
    tables = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["scene", "WNS", "ps"]:
                tables.append({})
            elif tables and len(words) == 5 and re.match(r"^(func|shift)_(ss|ff)$", words[0]):
                tables[-1][words[0]] = (float(words[1]), float(words[3]))
    if not tables or not tables[-1]:
        raise ValueError("no scene table in %s" % path)
    return tables[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--reports", help="the level's report folder (default build/LEVEL/reports)")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    arguments = parser.parse_args()
    reports = arguments.reports or os.path.join(ROOT, "build", arguments.level, "reports")
    pending = pending_items(arguments.pending)
    failures = 0

    def expect(condition, item, text):
        nonlocal failures
        listed = "%s:%s" % (arguments.level, item) in pending
        verdict = "ok     " if condition else ("pending" if listed else "FAIL   ")
        print("%s %s" % (verdict, text))
        if not condition and not listed:
            failures += 1

    # A layout made by an ECO on a routed base has the netlist update in place of detailed routing.
    update = os.path.join(reports, "12_update.rpt")
    try:
        if os.path.exists(update):
            violations = update_violations(update)
        else:
            violations = router_violations(os.path.join(reports, "12_detail_route.rpt"))
        eco = eco_violations(os.path.join(reports, "13_eco.rpt"))
        slacks = scene_slacks(os.path.join(reports, "15_final.rpt"))
    except (OSError, ValueError) as error:
        print("FAIL    %s" % error)
        return 1
    if not os.path.exists(update):
        expect(violations == 0, "routing", "router violations %d after detailed routing" % violations)
    elif violations is None:
        print("ok      the level took no new netlist and kept its routed base")
    else:
        expect(violations == 0, "routing", "router violations %d after the netlist update's route" % violations)
    if eco is None:
        print("ok      the ECO stage changed nothing and routed nothing")
    else:
        expect(eco == 0, "routing", "router violations %d after the ECO stage's route" % eco)
    for scene in ("func_ss", "func_ff", "shift_ss", "shift_ff"):
        if scene not in slacks:
            print("FAIL    no %s row in the final stage's scene table" % scene)
            failures += 1
            continue
        setup, hold = slacks[scene]
        expect(setup >= 0 and hold >= 0, "slack", "%s extracted WNS %+.1f ps, hold %+.1f ps" % (scene, setup, hold))
    print("%d checks failed" % failures if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
