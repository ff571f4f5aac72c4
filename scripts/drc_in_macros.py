#!/usr/bin/env python3
"""Fail unless every marker of a rule in the top's DRC report lies inside an SRAM of a placed partition."""

import argparse
import re
import sys

SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeram7_128x64": (16.72, 21.6)}
MIRRORED = ("FN", "MY")


def components(path, master_pattern):
    found = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and re.match(master_pattern, match.group(2)):
                found.append((match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000, match.group(5)))
    return found


def die_width(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.split() if word.lstrip("-").isdigit()]
                return (numbers[2] - numbers[0]) / 1000
    raise ValueError("no DIEAREA in %s" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="rule x1 y1 x2 y2 a line, in um")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--partition", required=True, help="the partition's DEF")
    parser.add_argument("--rule", required=True)
    arguments = parser.parse_args()
    width = die_width(arguments.partition)
    boxes = []
    for _, x, y, orient in components(arguments.top, r"esc_codec$"):
        for master, sram_x, sram_y, _ in components(arguments.partition, r"fakeram"):
            sram_width, sram_height = SIZES[master]
            low = width - sram_x - sram_width if orient in MIRRORED else sram_x
            boxes.append((x + low, y + sram_y, x + low + sram_width, y + sram_y + sram_height))
    if not boxes:
        print("FAIL no SRAM of a placed partition found")
        return 1
    inside = outside = 0
    with open(arguments.violations) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != arguments.rule:
                continue
            x1, y1, x2, y2 = map(float, words[1:5])
            if any(b[0] <= x1 and x2 <= b[2] and b[1] <= y1 and y2 <= b[3] for b in boxes):
                inside += 1
            else:
                outside += 1
                print("outside an SRAM: %s" % line.strip())
    print("%s: %d markers inside the %d SRAMs, %d outside" % (arguments.rule, inside, len(boxes), outside))
    print("PASS" if inside and not outside else "FAIL")
    return 0 if inside and not outside else 1


if __name__ == "__main__":
    sys.exit(main())
