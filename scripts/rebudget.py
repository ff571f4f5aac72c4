#!/usr/bin/env python3
"""Measure the partition's port budgets from flat timing, against the partition timed alone with its own SDC."""

import argparse
import math
import os
import re
import sys

from flat_report import read_table

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FLAT_COLUMNS = ("instance", "port", "direction", "receivers", "setup_func_ss", "hold_func_ss", "hold_func_ff")
ALONE_COLUMNS = ("port", "group", "direction", "receivers", "setup_func_ss", "hold_func_ss", "setup_func_ff",
                 "hold_func_ff")
HOLD_SCENES = ("func_ss", "func_ff")
COMMANDS = {"input": "set_input_delay", "output": "set_output_delay"}


class Failure(Exception):
    pass


# SDC BUDGETS
def sdc_sections(path):
    sections = {}
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            heading = re.fullmatch(r"#\s+([A-Z][A-Z ]+)", text)
            if heading:
                name = heading.group(1).strip()
                sections.setdefault(name, [])
                continue
            if name is not None:
                sections[name].append((number, text))
    return sections


# The other lines of a named reference register's block in the PORT BUDGETS section
REFERENCE_LINES = (
    r"set\s+reference_pin\s+\{[^{}]+\}",
    r"if \{\[llength \[get_pins -quiet \$reference_pin\]\]\} \{",
    r"\} elseif \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{",
    r"error \"the reference register \$reference_pin is missing\"",
    r"\} else \{",
    r"\}",
    r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{ set_propagated_clock \[all_clocks\] \}",
)


def read_budgets(path):
    """Port groups and, per group and command, the -min and -max delays in ps."""
    sections = sdc_sections(path)
    for name in ("PORT GROUPS", "PORT BUDGETS"):
        if name not in sections:
            raise Failure(f"{path}: no '# {name}' section")

    groups = {}
    for number, text in sections["PORT GROUPS"]:
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+\[get_ports\s+\{([^{}]*)\}\]", text)
        if not match:
            raise Failure(f"{path}:{number}: unparsed port group line: {text}")
        groups[match.group(1)] = match.group(2).split()

    references = set()
    budgets = []
    for number, text in sections["PORT BUDGETS"]:
        if not text or text.startswith("#") or re.fullmatch(r"source\s+\S+", text):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]", text)
        if match:
            references.add(match.group(1))
            continue
        # A named reference register, and the clock alone before the tree is built
        match = re.fullmatch(r"set\s+(\w+)\s+\[list -clock \w+( -reference_pin \[get_pins \$reference_pin\])?\]", text)
        if match:
            references.add(match.group(1))
            continue
        if any(re.fullmatch(pattern, text) for pattern in REFERENCE_LINES):
            continue
        words = text.split()
        if len(words) < 3 or words[0] not in COMMANDS.values() or not words[-1].startswith("$"):
            raise Failure(f"{path}:{number}: unparsed budget line: {text}")
        group = words[-1][1:]
        if group not in groups:
            raise Failure(f"{path}:{number}: {words[-1]} is not a port group of the PORT GROUPS section")
        bounds = []
        values = []
        for word in words[1:-1]:
            if word in ("-min", "-max"):
                bounds.append(word[1:])
            elif word.startswith("{*}$") and word[4:] in references:
                continue
            elif re.fullmatch(r"[-+]?\d+(\.\d+)?", word):
                values.append(float(word))
            else:
                raise Failure(f"{path}:{number}: unparsed word '{word}' in: {text}")
        if len(values) != 1:
            raise Failure(f"{path}:{number}: expected one delay value in: {text}")
        budgets.append((words[0], tuple(bounds) or ("min", "max"), values[0], group))
    return groups, budgets


def port_matches(pattern, port):
    # Brackets are taken literally, as the bus bits are named NAME[*].
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, port) is not None


def bit_budget(groups, budgets, port, direction):
    """The group and the {min, max} budget that bind one port bit; the last matching command wins, as in the SDC."""
    found = {}
    for command, bounds, value, group in budgets:
        if command != COMMANDS[direction] or not any(port_matches(pattern, port) for pattern in groups[group]):
            continue
        for bound in bounds:
            found[bound] = (group, value)
    if set(found) != {"min", "max"}:
        raise Failure(f"{port}: the SDC gives no {COMMANDS[direction]} -min and -max for this {direction}")
    if found["min"][0] != found["max"][0]:
        raise Failure(f"{port}: -min comes from {found['min'][0]} and -max from {found['max'][0]}")
    return found["min"][0], {"min": found["min"][1], "max": found["max"][1]}


# SLACK TABLES
def slack(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is neither a number nor '-'") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def load_table(path, columns):
    try:
        _, header, rows = read_table(path)
    except (OSError, ValueError) as error:
        raise Failure(str(error)) from None
    missing = [column for column in columns if column not in header]
    if missing:
        raise Failure(f"{path}: no column {', '.join(missing)}")
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_flat(path):
    bits = {}
    for row in load_table(path, FLAT_COLUMNS):
        key = (row["port"], row["instance"])
        if key in bits:
            raise Failure(f"{path}: {row['instance']} {row['port']} appears twice")
        where = f"{path}: {row['instance']} {row['port']}"
        bits[key] = dict(row, **{column: slack(row[column], f"{where} {column}") for column in FLAT_COLUMNS[4:]})
    instances = sorted({instance for _, instance in bits})
    for port in sorted({port for port, _ in bits}):
        absent = [instance for instance in instances if (port, instance) not in bits]
        if absent:
            raise Failure(f"{path}: {port} has no row for {', '.join(absent)}")
    return bits, instances


def read_alone(path):
    bits = {}
    for row in load_table(path, ALONE_COLUMNS):
        if row["port"] in bits:
            raise Failure(f"{path}: {row['port']} appears twice")
        where = f"{path}: {row['port']}"
        bits[row["port"]] = dict(row, **{column: slack(row[column], f"{where} {column}") for column in ALONE_COLUMNS[4:]})
    return bits


# MEASUREMENT
def corrected(flat, alone, where):
    """Flat slack minus alone slack at the same pins; None where neither run has a path."""
    if flat is None and alone is None:
        return None
    if flat is None or alone is None:
        side = "flat" if flat is None else "alone"
        raise Failure(f"{where}: a path in one run only (no path {side}), so the two runs time different pins")
    return flat - alone


class Worst:
    """The worst measured value of one bound, and where it binds."""

    def __init__(self, bound):
        self.bound = bound
        self.value = None
        self.place = None

    def offer(self, value, place):
        if value is None:
            return
        if self.value is None or (value > self.value if self.bound == "max" else value < self.value):
            self.value = value
            self.place = place

    def merge(self, other):
        self.offer(other.value, other.place)


def measure(flat_bits, instances, alone_bits, groups, budgets):
    ports = {}
    for port, alone in alone_bits.items():
        direction = alone["direction"]
        if direction not in COMMANDS:
            raise Failure(f"{port}: direction '{direction}' in the alone table")
        group, budget = bit_budget(groups, budgets, port, direction)
        name = re.sub(r"\[\d+\]$", "", port)
        entry = ports.setdefault(name, {"direction": direction, "group": group, "budget": budget, "bits": 0,
                                        "max": Worst("max"), "min": Worst("min")})
        if (entry["group"], entry["budget"], entry["direction"]) != (group, budget, direction):
            raise Failure(f"{port}: its budget or direction differs from the other bits of {name}")
        entry["bits"] += 1
        for instance in instances:
            flat = flat_bits[(port, instance)]
            if flat["direction"] != direction:
                raise Failure(f"{instance} {port}: {flat['direction']} in the flat table, {direction} alone")
            if direction == "input" and flat["receivers"] != alone["receivers"]:
                raise Failure(f"{instance} {port}: {flat['receivers']} receiving pins flat, {alone['receivers']} alone")
            where = f"{instance} {port}"
            difference = corrected(flat["setup_func_ss"], alone["setup_func_ss"], f"{where} setup func_ss")
            if difference is not None:
                entry["max"].offer(budget["max"] - difference, (instance, port, "func_ss"))
            for scene in HOLD_SCENES:
                difference = corrected(flat[f"hold_{scene}"], alone[f"hold_{scene}"], f"{where} hold {scene}")
                if difference is not None:
                    entry["min"].offer(budget["min"] + difference, (instance, port, scene))
    return ports


def aggregate(ports):
    groups = {}
    for name, entry in ports.items():
        group = groups.setdefault(entry["group"], {"direction": entry["direction"], "group": entry["group"],
                                                   "budget": entry["budget"], "bits": 0,
                                                   "max": Worst("max"), "min": Worst("min")})
        if group["budget"] != entry["budget"] or group["direction"] != entry["direction"]:
            raise Failure(f"{name}: its budget differs from the rest of {entry['group']}")
        group["bits"] += entry["bits"]
        group["max"].merge(entry["max"])
        group["min"].merge(entry["min"])
    return groups


# OUTPUT
def ps(value):
    return "-" if value is None else f"{value:.1f}"


def row_of(name, entry, setup_margin, hold_margin):
    low, high = entry["min"], entry["max"]
    proposed_min = None if low.value is None else low.value - hold_margin
    proposed_max = None if high.value is None else high.value + setup_margin
    return {
        "name": name, "group": entry["group"], "direction": entry["direction"], "bits": str(entry["bits"]),
        "sdc_min_ps": ps(entry["budget"]["min"]), "sdc_max_ps": ps(entry["budget"]["max"]),
        "measured_min_ps": ps(low.value), "min_instance": low.place[0] if low.place else "no path",
        "min_bit": low.place[1] if low.place else "-", "min_scene": low.place[2] if low.place else "-",
        "measured_max_ps": ps(high.value), "max_instance": high.place[0] if high.place else "no path",
        "max_bit": high.place[1] if high.place else "-",
        "proposed_min_ps": ps(proposed_min), "proposed_max_ps": ps(proposed_max),
    }


COLUMNS = ("name", "group", "direction", "bits", "sdc_min_ps", "sdc_max_ps", "measured_min_ps", "min_instance",
           "min_bit", "min_scene", "measured_max_ps", "max_instance", "max_bit", "proposed_min_ps", "proposed_max_ps")


def print_table(title, first, rows):
    print(title)
    print(f"{first:<18} {'dir':<6} {'bits':>4} {'SDC min/max':>15} {'measured min/max':>17} "
          f"{'min binds at':<26} {'max binds at':<18} {'proposed min/max':>17}")
    for row in rows:
        low = "no path" if row["min_instance"] == "no path" else f"{row['min_instance']} {row['min_scene']}"
        print(f"{row['name']:<18} {row['direction']:<6} {row['bits']:>4} "
              f"{row['sdc_min_ps'] + '/' + row['sdc_max_ps']:>15} "
              f"{row['measured_min_ps'] + '/' + row['measured_max_ps']:>17} {low:<26} {row['max_instance']:<18} "
              f"{row['proposed_min_ps'] + '/' + row['proposed_max_ps']:>17}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default=os.path.join(ROOT, "build", "flat", "port_bits.tsv"))
    parser.add_argument("--alone", default=os.path.join(ROOT, "build", "flat", "alone", "port_bits_alone.tsv"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "esc_codec_func.sdc"))
    parser.add_argument("--setup-margin", type=float, required=True, help="ps added to the measured -max")
    parser.add_argument("--hold-margin", type=float, required=True, help="ps taken from the measured -min")
    parser.add_argument("--out", help="TSV of the port and group rows")
    arguments = parser.parse_args()

    try:
        groups, budgets = read_budgets(arguments.sdc)
        flat_bits, instances = read_flat(arguments.flat)
        alone_bits = read_alone(arguments.alone)
        flat_ports = {port for port, _ in flat_bits}
        only_flat = sorted(flat_ports - set(alone_bits))
        only_alone = sorted(set(alone_bits) - flat_ports)
        if only_flat or only_alone:
            raise Failure("ports in one table only: "
                          + "; ".join(f"{side}: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}"
                                      for side, names in (("flat", only_flat), ("alone", only_alone)) if names))
        ports = measure(flat_bits, instances, alone_bits, groups, budgets)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1

    port_rows = [row_of(name, ports[name], arguments.setup_margin, arguments.hold_margin)
                 for name in sorted(ports)]
    group_entries = aggregate(ports)
    group_rows = [row_of(name, group_entries[name], arguments.setup_margin, arguments.hold_margin)
                  for name in groups if name in group_entries]

    print(f"Measured port budgets, ps: setup at func_ss, hold at the worse of func_ss and func_ff, "
          f"over {' '.join(instances)}")
    print(f"Margins: setup {arguments.setup_margin:g} ps on the max, hold {arguments.hold_margin:g} ps on the min")
    print()
    print_table("Per port", "port", port_rows)
    print_table("Per SDC port group", "group", group_rows)
    print("'no path' means that neither the flat run nor the partition alone times a path through the port.")

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("# generated by scripts/rebudget.py\n")
            for key, value in (("flat", arguments.flat), ("alone", arguments.alone), ("sdc", arguments.sdc),
                               ("setup_margin_ps", f"{arguments.setup_margin:g}"),
                               ("hold_margin_ps", f"{arguments.hold_margin:g}")):
                handle.write(f"# {key}\t{value}\n")
            handle.write("\t".join(("kind",) + COLUMNS) + "\n")
            for kind, rows in (("port", port_rows), ("group", group_rows)):
                for row in rows:
                    handle.write("\t".join([kind] + [row[column] for column in COLUMNS]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
