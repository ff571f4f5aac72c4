#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The static drops of the two levels add up on every rail.
TOTAL_PCT = 3.0
SHARES_PCT = {"esc_codec": 0.75, "chiffchaff_esc": 2.25}


def rail_drops(path):
    """Drop in percent of the supply for each rail, from the sign-off report's ir items."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError("the report has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*(-?[0-9.]+)\s*%", item.get("text", ""))
        if not match:
            raise ValueError(f"unreadable figure for {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError(f"the ir check ({check.get('status')}) gives no drop per rail")
    layouts = [f"{path} ({digest[:12]})" for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
    return report.get("name"), drops, layouts


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of partition and top against their shares.")
    parser.add_argument("--partition", default=os.path.join(ROOT, "build/signoff/esc_codec/report.json"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff/chiffchaff_esc/report.json"))
    parser.add_argument("--suffix", default="", help="the speed grade's suffix of the configuration names, such as _1200")
    args = parser.parse_args()

    failures = 0

    def item(passed, text):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    levels = {}
    for level, path in (("esc_codec", args.partition), ("chiffchaff_esc", args.top)):
        try:
            name, drops, layouts = rail_drops(path)
        except (OSError, ValueError) as error:
            item(False, f"{level}: {path}: {error}")
            continue
        if name != level + args.suffix:
            item(False, f"{level}: {path} is the report of {name!r}, not of {level + args.suffix!r}")
            continue
        levels[level] = drops
        print(f"INFO {level}: {path} judged {', '.join(layouts) or 'no DEF that it names'}")
        for rail, drop in sorted(drops.items()):
            item(drop <= SHARES_PCT[level], f"{level} {rail}: {drop:.3f}% (share at most {SHARES_PCT[level]}%)")

    if len(levels) == 2:
        rails = sorted(set(levels["esc_codec"]) | set(levels["chiffchaff_esc"]))
        for rail in rails:
            missing = [level for level in levels if rail not in levels[level]]
            if missing:
                item(False, f"{rail}: no figure from {', '.join(missing)}")
                continue
            total = levels["esc_codec"][rail] + levels["chiffchaff_esc"][rail]
            item(total <= TOTAL_PCT, f"{rail} total: {levels['esc_codec'][rail]:.3f}% + {levels['chiffchaff_esc'][rail]:.3f}% "
                 f"= {total:.3f}% (at most {TOTAL_PCT}%)")
    else:
        item(False, "total per rail: needs both levels' reports")

    print(f"VERDICT {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
