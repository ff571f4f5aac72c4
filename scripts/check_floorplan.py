#!/usr/bin/env python3
"""Hold a level's floorplan DEF, placed DEF, scan chains and flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# DEF orientations of R0 and MY
R0, MY = "N", "FN"


class Design:
    def __init__(self, path):
        self.rows, self.components, self.pins, self.blockages = [], {}, {}, []
        section = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    self.die = tuple(numbers[:4])
                elif words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    self.rows.append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES") and len(words) == 3:
                    section = words[0]
                elif words[0] == "END":
                    section = None
                elif section == "COMPONENTS" and words[0] == "-":
                    match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    x, y, orient = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else (None, None, None)
                    self.components[words[1].replace("\\", "")] = (words[2], x, y, orient)
                elif section == "PINS":
                    if words[0] == "-":
                        pin = {"net": words[1], "layer": None, "at": None}
                        self.pins[words[1]] = pin
                    elif words[0] == "+" and words[1] == "LAYER" and pin["layer"] is None:
                        pin["layer"] = words[2]
                    elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                        pin["at"] = (int(words[3]), int(words[4]))
                elif section == "BLOCKAGES" and "PLACEMENT" in words:
                    numbers = [int(word) for word in words if word.isdigit()]
                    self.blockages.append(tuple(numbers[:4]))

    def um(self, value):
        return value / self.dbu


def master_sizes(extra_lefs):
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")) + extra_lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def settings(level):
    script = "".join(
        "source {%s}\n" % path for path in sorted(glob.glob(os.path.join(ROOT, "flow", level, "settings", "*.tcl")))
    )
    script += "foreach name [lsort [info globals]] { if {![array exists $name]} { puts [list $name [set $name]] } }\n"
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}")
    return values


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def orient_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def utilization(check, design, sizes, target, tolerance, margin=0.0):
    area = 0.0
    for master, _, _, _ in design.components.values():
        width, height = sizes[master]
        area += width * height
    core = design.um(design.die[2] - design.die[0]) * (design.um(design.die[3] - design.die[1]) - 2 * margin)
    share = area / core
    check.expect(abs(share - target) <= tolerance,
                 "utilization at the floorplan %.1f%% (target %.0f%%)" % (100 * share, 100 * target))


def scan_chains(check, design, path, chains, partitions):
    lengths, members, threads = [], [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                lengths.append(int(words[4]))
                threads.append([])
            elif words and words[0] in ("lockup", "partition"):
                threads[-1].append(words[1] if words[0] == "partition" else "lockup")
            elif words:
                members.append(words[0].replace("\\", ""))
    mean = sum(lengths) / max(1, len(lengths))
    check.expect(len(lengths) == chains, "%d scan chains (target %d)" % (len(lengths), chains))
    check.expect(lengths and (max(lengths) - min(lengths)) <= 0.1 * mean,
                 "chains balanced within 10%%: %s" % lengths)
    flops = {name for name, (master, *_rest) in design.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_rest) in design.components.items() if master.startswith("DFFHQN")]
    check.expect(flops == set(members) and len(members) == len(set(members)),
                 "every scan flop on exactly one chain (%d flops, %d chained)" % (len(flops), len(members)))
    check.expect(not plain, "no register left without scan (%d)" % len(plain))
    expected = [step for partition in partitions for step in ("lockup", partition)]
    check.expect(all(thread == expected for thread in threads),
                 "each chain then runs through %s" % (", ".join(expected) if expected else "no partition"))
    latches = [name for name, (master, *_rest) in design.components.items() if master.startswith("DLLx1")]
    check.expect(len(latches) == chains * len(partitions), "%d lockup latches" % len(latches))


def pin_layers(check, design, layers, text):
    wrong = sorted(name for name, pin in design.pins.items()
                   if pin["layer"] not in layers and name not in ("VDD", "VSS"))
    check.expect(not wrong, "%s pins on %s %s" % (text, "/".join(sorted(layers)), wrong[:4]))


def order_north_to_south(check, design, groups, text):
    spans = []
    for group in groups:
        ys = [pin["at"][1] for name, pin in design.pins.items() if name.startswith(group + "_")]
        spans.append((min(ys), max(ys)) if ys else None)
    ordered = all(spans[i] and spans[i + 1] and spans[i + 1][1] < spans[i][0] for i in range(len(spans) - 1))
    check.expect(ordered, "%s north to south: %s" % (text, ", ".join(groups)))


def rows_clear_of(check, design, boxes, text):
    hits = [row for row in design.rows for box in boxes
            if overlaps((row[0], row[1], row[2], row[1] + 270), box)]
    cells = [name for name, (master, x, y, _) in design.components.items()
             if x is not None and not master.startswith(("fakeram", "esc_codec"))
             and any(overlaps((x, y, x + 1, y + 1), box) for box in boxes)]
    check.expect(not hits and not cells, "%s: no rows (%d) and no cells (%d) in keep-outs" % (text, len(hits), len(cells)))


def check_partition(check, floorplan, placed, values, sizes):
    die = placed.die
    dbu = placed.dbu
    width, height = placed.um(die[2]), placed.um(die[3])
    channel, halo = float(values["pin_channel"]), float(values["macro_halo"])
    margin, pitch = float(values["core_margin"]), float(values["pin_track_pitch"])
    core_low, core_high = margin, height - margin

    utilization(check, floorplan, sizes, float(values["target_utilization"]), 0.015, margin)
    check.expect(abs(width / (core_high - core_low) - float(values["aspect_ratio"])) <= 0.05,
                 "core %.2f x %.2f um, aspect %s" % (width, core_high - core_low, values["aspect_ratio"]))
    rows = round((core_high - core_low) / 0.27)
    check.expect(rows % 2 == 0, "even row count (%d)" % rows)
    check.expect(values["signal_layers"] == "M2-M6", "signal layers %s" % values["signal_layers"])
    pin_layers(check, placed, set(values["pin_layers"].split()), "signal")

    # Banks: a facing pair at each end of each half, MY then R0 in each pair, pin edges facing
    # across the channel, each pair within one M4 track pitch of the core's edge
    bank_width, bank_height = sizes["fakeram_256x64"]
    pair_width = 2 * bank_width + channel
    for kind, at_north in (("enc", True), ("dec", False)):
        banks = sorted((x, y, orient) for name, (master, x, y, orient) in placed.components.items()
                       if master == "fakeram_256x64" and "_%s_" % kind in name)
        check.expect(len(banks) == 4, "four %s banks" % kind)
        if len(banks) != 4:
            continue
        if at_north:
            flush = all(0 <= core_high - (placed.um(y) + bank_height) < pitch for _, y, _ in banks)
        else:
            flush = all(0 <= placed.um(y) - core_low < pitch for _, y, _ in banks)
        on_tracks = all(abs(placed.um(y) / pitch - round(placed.um(y) / pitch)) < 1e-6 for _, y, _ in banks)
        check.expect(flush and on_tracks, "%s banks flush with the %s core edge, on the M4 tracks" % (kind, "north" if at_north else "south"))
        check.expect([orient for _, _, orient in banks] == [MY, R0, MY, R0], "%s banks MY, R0, MY, R0 from the west" % kind)
        gaps = [placed.um(banks[i + 1][0] - banks[i][0]) - bank_width for i in range(3)]
        check.expect(abs(gaps[0] - channel) < 1e-3 and abs(gaps[2] - channel) < 1e-3,
                     "%s pin channels %.2f and %.2f um" % (kind, gaps[0], gaps[2]))
        ends = abs(placed.um(banks[0][0])) < 1e-3 and abs(placed.um(banks[3][0]) + bank_width - width) < 1e-3
        check.expect(ends, "%s pairs at the spine end and at the channel end" % kind)

    # Table bank at the spine end of the north edge, east of the encode pair, pins facing east
    table = [(x, y, orient) for master, x, y, orient in placed.components.values() if master == "fakeram7_128x64"]
    table_width, table_height = sizes["fakeram7_128x64"]
    table_x = pair_width + 2 * halo
    check.expect(len(table) == 1 and table[0][2] == MY, "table bank MY")
    if table:
        x, y = placed.um(table[0][0]), placed.um(table[0][1])
        check.expect(abs(x - table_x) < 1e-3 and 0 <= core_high - (y + table_height) < pitch,
                     "table bank beside the spine-end encode pair, at x = %.2f um" % table_x)

    # Keep-outs: bank pairs with channels and halos, table bank with its halo
    pair_low = round((core_low + bank_height + halo) * dbu)
    pair_high = round((core_high - bank_height - halo) * dbu)
    spine_end = round((pair_width + halo) * dbu)
    channel_end = round((width - pair_width - halo) * dbu)
    needed = [(0, round(core_low * dbu), spine_end, pair_low),
              (0, pair_high, spine_end, round(core_high * dbu)),
              (channel_end, round(core_low * dbu), die[2], pair_low),
              (channel_end, pair_high, die[2], round(core_high * dbu)),
              (spine_end, round((core_high - table_height - halo) * dbu),
               round((table_x + table_width + halo) * dbu), round(core_high * dbu))]
    covered = all(any(b[0] <= n[0] and b[1] <= n[1] and b[2] >= n[2] and b[3] >= n[3] for b in placed.blockages) for n in needed)
    check.expect(covered, "bank pairs, table bank, pin channels and halos are placement blockages")
    rows_clear_of(check, placed, placed.blockages, "partition")

    # Pins: spine side west in the middle band, channel side east in the engines' order
    low, high = round((core_low + bank_height + halo) * dbu), round((core_high - bank_height - halo) * dbu)
    spine = [name for name in placed.pins if re.match(r"(clk|rst_n|scan_|ing_|egr_)", name)]
    west = all(placed.pins[name]["at"][0] < 1000 and low <= placed.pins[name]["at"][1] <= high for name in spine)
    check.expect(west, "spine-side pins on the west edge between the bank pairs (%d)" % len(spine))
    channel_pins = [name for name in placed.pins if name.startswith("chan_")]
    east = all(placed.pins[name]["at"][0] > die[2] - 1000 and low <= placed.pins[name]["at"][1] <= high for name in channel_pins)
    check.expect(east, "channel pins on the east edge between the bank pairs (%d)" % len(channel_pins))
    order_north_to_south(check, placed, ["chan_%s%d" % (d, k) for k in range(4) for d in ("tx", "rx")], "channel ports")


def check_top(check, floorplan, placed, values, sizes):
    die = placed.die
    dbu = placed.dbu
    partitions = {name: placed.components[name] for name in ("u_codec0", "u_codec1", "u_codec2", "u_codec3")}
    width, height = sizes["esc_codec"]
    middle_x, middle_y = die[2] / 2, die[3] / 2
    expected = {"u_codec0": (True, False, R0), "u_codec1": (False, False, MY),
                "u_codec2": (True, True, R0), "u_codec3": (False, True, MY)}
    for name, (east, north, orient) in expected.items():
        _, x, y, placed_orient = partitions[name]
        right = x > middle_x
        top = y > middle_y
        check.expect(right == east and top == north and placed_orient == orient,
                     "%s %s%s %s" % (name, "north" if north else "south", "-east" if east else "-west", "R0" if orient == R0 else "MY"))
    spine_west = partitions["u_codec1"][1] + round(width * dbu)
    spine_east = partitions["u_codec0"][1]
    spine = placed.um(spine_east - spine_west)
    check.expect(spine >= float(values["spine_min_width"]) and abs((spine_west + spine_east) / 2 - middle_x) < dbu,
                 "spine %.2f um wide at the die centre" % spine)
    channel = placed.um(partitions["u_codec2"][2] - round(height * dbu))
    check.expect(0 < channel <= float(values["row_channel"]), "row channel %.2f um" % channel)
    strip = placed.um(partitions["u_codec1"][1])
    check.expect(strip >= float(values["strip_width"]) - 0.06, "edge strips %.2f um" % strip)
    check.expect(values["signal_layers"] == "M2-M7", "signal layers %s" % values["signal_layers"])

    # Rows with taps in both strips and in the row channel, none under a partition
    boxes = [(x, y, x + round(width * dbu), y + round(height * dbu)) for _, x, y, _ in partitions.values()]
    rows_clear_of(check, placed, boxes, "top")
    taps = [(x, y) for master, x, y, _ in placed.components.values() if master.startswith("TAPCELL")]
    for text, box in (("west strip", (0, 0, partitions["u_codec1"][1] - 1, die[3])),
                      ("east strip", (partitions["u_codec0"][1] + round(width * dbu) + 1, 0, die[2], die[3])),
                      ("row channel", (0, round(height * dbu) + 1, die[2], partitions["u_codec2"][2] - 1))):
        rows = [row for row in placed.rows if overlaps((row[0], row[1], row[2], row[1] + 1), box)]
        tapped = [tap for tap in taps if box[0] <= tap[0] < box[2] and box[1] <= tap[1] < box[3]]
        check.expect(rows and tapped, "%s has rows (%d) and taps (%d)" % (text, len(rows), len(tapped)))

    # Pins: host and test ports south within the spine, channel ports opposite their partition
    south = [name for name in placed.pins if re.match(r"(clk|rst_n|scan_|host_)", name)]
    inside = all(placed.pins[n]["at"][1] < 1000 and spine_west <= placed.pins[n]["at"][0] <= spine_east for n in south)
    check.expect(inside, "host and test pins on the south edge within the spine (%d)" % len(south))
    pin_layers(check, placed, {"M4", "M5", "M6", "M7"}, "signal")
    for instance in range(4):
        name = "u_codec%d" % instance
        _, x, y, _ = partitions[name]
        east = x > middle_x
        groups = ["chan_%s%d" % (d, 4 * instance + k) for k in range(4) for d in ("tx", "rx")]
        names = [n for n in placed.pins if any(n.startswith(g + "_") for g in groups)]
        side = all((placed.pins[n]["at"][0] > die[2] - 1000) if east else (placed.pins[n]["at"][0] < 1000) for n in names)
        rows = all(y <= placed.pins[n]["at"][1] <= y + round(height * dbu) for n in names)
        check.expect(side and rows, "%s channel ports on the %s edge beside it" % (name, "east" if east else "west"))
        order_north_to_south(check, placed, groups, "%s channel ports" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("esc_codec", "chiffchaff_esc"))
    parser.add_argument("--floorplan", help="DEF after the floorplan stages")
    parser.add_argument("--placed", help="placed DEF")
    parser.add_argument("--chains", help="scan chain list of the placement")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder of the levels")
    arguments = parser.parse_args()
    build = os.path.join(arguments.build, arguments.level)
    floorplan = Design(arguments.floorplan or os.path.join(build, "5_scan.def"))
    placed = Design(arguments.placed or os.path.join(build, "7_detail_place.def"))
    values = settings(arguments.level)
    sizes = master_sizes(glob.glob(os.path.join(arguments.build, "esc_codec", "views", "*.lef")))

    check = Check()
    if arguments.level == "esc_codec":
        check_partition(check, floorplan, placed, values, sizes)
    else:
        check_top(check, floorplan, placed, values, sizes)
    scan_chains(check, placed, arguments.chains or os.path.join(build, "scan_chains.txt"), int(values["scan_chains"]),
                values["scan_partitions"].split())
    print("%d checks failed" % check.failures if check.failures else "all checks passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
