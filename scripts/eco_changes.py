#!/usr/bin/env python3
"""Counts what an ECO changed against the released design, in a netlist or in a routed layout."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.find(");") + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = tuple(sorted((pin, " ".join(net.split())) for pin, net in PIN.findall(pins)))
        cells[name] = (master, connections)
    return cells


def size_free(master):
    """A master's function, without its drive strength and threshold voltage."""
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$", "", master)


def compare_netlists(released_path, changed_path):
    released_all = read_netlist(released_path)
    changed_all = read_netlist(changed_path)
    released = {name: cell for name, cell in released_all.items() if not cell[0].startswith(PHYSICAL)}
    changed = {name: cell for name, cell in changed_all.items() if not cell[0].startswith(PHYSICAL)}
    nets = {}
    for label, cells in (("released", released), ("changed", changed)):
        pins = {}
        for name, (_, connections) in cells.items():
            for pin, net in connections:
                for single in net.strip("{}").split(","):
                    if single.strip():
                        pins.setdefault(single.strip(), set()).add((name, pin))
        nets[label] = pins
    kept = resized = rewired = 0
    for name, (master, connections) in released.items():
        if name not in changed:
            continue
        new_master, new_connections = changed[name]
        if new_master != master:
            resized += 1
        elif new_connections != connections:
            rewired += 1
        else:
            kept += 1
    added = [name for name in changed if name not in released]
    removed = [name for name in released if name not in changed]
    nets_kept = sum(1 for net, pins in nets["released"].items() if nets["changed"].get(net) == pins)
    nets_changed = sum(1 for net, pins in nets["released"].items() if net in nets["changed"] and nets["changed"][net] != pins)
    nets_added = sum(1 for net in nets["changed"] if net not in nets["released"])
    nets_removed = sum(1 for net in nets["released"] if net not in nets["changed"])
    print(f"instances (fillers and taps apart): released {len(released)}, changed {len(changed)}; "
          f"fillers and taps {len(released_all) - len(released)} and {len(changed_all) - len(changed)}")
    print(f"instances kept as released {kept}, resized {resized}, rewired {rewired}, added {len(added)}, removed {len(removed)}")
    print(f"nets: released {len(nets['released'])}, kept with the same pins {nets_kept}, pins changed {nets_changed}, "
          f"added {nets_added}, removed {nets_removed}")
    for name in removed:
        print(f"  removed {released[name][0]} {name}")
    return 0


def read_def(path):
    """Components and routed nets of a DEF, with each net's wire length in DEF units."""
    text = Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[name] = (master, place.groups() if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+", 1)[0])))
        routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        nets[name] = (connections, " ".join(routing.split()), wire_length(routing))
    return components, nets


def wire_length(routing):
    length = 0
    for segment in re.split(r"\bNEW\b", routing):
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
    return length


def compare_layouts(released_path, changed_path, units):
    released_cells, released_nets = read_def(released_path)
    changed_cells, changed_nets = read_def(changed_path)

    def logic(cells):
        return {name: value for name, value in cells.items() if not value[0].startswith(PHYSICAL)}

    released_logic = logic(released_cells)
    changed_logic = logic(changed_cells)
    kept = resized = moved = 0
    for name, (master, place) in released_logic.items():
        if name not in changed_logic:
            continue
        new_master, new_place = changed_logic[name]
        if new_master != master:
            resized += 1
        elif new_place != place:
            moved += 1
        else:
            kept += 1
    added = sum(1 for name in changed_logic if name not in released_logic)
    removed = sum(1 for name in released_logic if name not in changed_logic)
    fill_before = len(released_cells) - len(released_logic)
    fill_after = len(changed_cells) - len(changed_logic)

    untouched = rerouted = new = gone = 0
    length_total = sum(net[2] for net in changed_nets.values())
    length_untouched = 0
    for name, (connections, routing, length) in changed_nets.items():
        if name not in released_nets:
            new += 1
        elif released_nets[name][1] == routing:
            untouched += 1
            length_untouched += length
        else:
            rerouted += 1
    gone = sum(1 for name in released_nets if name not in changed_nets)
    share_cells = 100.0 * kept / max(len(released_logic), 1)
    share_wire = 100.0 * length_untouched / max(length_total, 1)
    print(f"cells (fillers and taps apart): released {len(released_logic)}, now {len(changed_logic)}")
    print(f"cells untouched {kept} ({share_cells:.2f}%), added {added}, removed {removed}, resized {resized}, moved {moved}")
    print(f"fillers and taps: released {fill_before}, now {fill_after}")
    print(f"nets: untouched {untouched}, rerouted {rerouted}, new {new}, removed {gone}")
    print(f"wire: {length_total / units:.0f} um, untouched {length_untouched / units:.0f} um ({share_wire:.2f}%)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["netlist", "layout"])
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micron")
    args = parser.parse_args()
    for path in (args.released, args.changed):
        if not Path(path).is_file():
            sys.exit(f"eco changes: no file {path}")
    if args.kind == "netlist":
        return compare_netlists(args.released, args.changed)
    return compare_layouts(args.released, args.changed, args.units)


if __name__ == "__main__":
    sys.exit(main())
