#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import os
import re
import sys
import time

from flat_report import number, read_table
from layout_cells import PLATFORM

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("esc_codec", "chiffchaff_esc")
PARTITION = "esc_codec"
TOP = "chiffchaff_esc"
MODES = ("func", "shift")
CORNER_VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}

# Corners of each level's Liberty views, by mode. The functional mode also has a typical view,
# which the top's sign-off reads of the partition.
LIBERTY_CORNERS = {
    PARTITION: {"func": ("SS", "TT", "FF"), "shift": ("SS", "FF")},
    TOP: {"func": ("SS", "TT", "FF"), "shift": ("SS", "FF")},
}

# Flat scenes that bound each corner's view. Flat timing has no typical scene, so the typical
# view must lie between the fast and the slow scene.
CORNER_SCENES = {"SS": ("ss",), "FF": ("ff",), "TT": ("ff", "ss")}

# TOLERANCE
# Flat timing writes its port rows without derates and clock uncertainty, as the views are
# written, and reads each time, slew and load on both sides of the partition's pin, so the
# pin's own values are bracketed. What the brackets leave out is the rounding of the table
# (0.1 ps), the linear interpolation between the view's index points (under 1 ps, since the
# delays bend little between loads of 0, 2.9 and 5.8 fF and slews of 0, 20 and 40 ps) and the
# view's own delay calculation from ideal slews at the partition's ports, which the first cells
# inside smooth out (about 2 ps). Views written with the extraction read back from its SPEF, as
# the final stage does, came within 2.5 ps of the brackets on R28's partition, and 5 ps holds
# them with room to spare.
TOLERANCE_PS = 5.0

# Messages name files from the project's root, the folder that holds the build folder.
PROJECT = ROOT


def shown(path):
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, PROJECT) if absolute.startswith(PROJECT + os.sep) else absolute


def view_files(build, level):
    """The hand-off set of one level: kind, path and, for a Liberty view, its mode and corner."""
    views = os.path.join(build, level, "views")
    files = [("GDS", os.path.join(views, f"{level}.gds"), None),
             ("LEF", os.path.join(views, f"{level}.lef"), None),
             ("netlist", os.path.join(views, f"{level}.v"), None),
             ("SPEF", os.path.join(views, f"{level}.spef"), None)]
    for mode in MODES:
        files.append(("SDC", os.path.join(views, f"{level}_{mode}.sdc"), (mode, None)))
    for mode in MODES:
        for corner in LIBERTY_CORNERS[level][mode]:
            view = CORNER_VIEWS[corner] if mode == "func" else f"{mode}_{CORNER_VIEWS[corner]}"
            files.append(("Liberty", os.path.join(views, f"{level}_{view}.lib"), (mode, corner)))
    for mode in MODES:
        for corner in LIBERTY_CORNERS[level][mode]:
            files.append(("resolved SDC", os.path.join(views, f"{level}_{mode}_{CORNER_VIEWS[corner]}_resolved.sdc"),
                          (mode, corner)))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# RESOLVED SDC
# A resolved SDC must read alone: outside its literal name lists no variable, expansion, sourced
# file or call of the sign-off's SDC procedures, and every port delay counts from the one
# reference pin.
UNRESOLVED = re.compile(r"\$|\{\*\}|\b(source|set|concat|at_mean_arrival|mean_clock_arrival)\b")
PORT_DELAY_COMMAND = re.compile(r"^\s*set_(input|output)_delay\b")
REFERENCE_PIN = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")


def resolved_sdc_problems(path):
    """What keeps a resolved SDC from standing alone, and the reference pins that it names."""
    problems = []
    pins = set()
    delays = 0
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            bare = re.sub(r"\{[^{}]*\}", "", line)
            found = UNRESOLVED.search(bare)
            if found:
                problems.append(f"line {count} holds '{found.group(0)}', which needs more than the file itself")
            if PORT_DELAY_COMMAND.match(line):
                delays += 1
                reference = REFERENCE_PIN.search(line)
                if reference is None:
                    problems.append(f"line {count} sets a port delay without a reference pin")
                else:
                    pins.add(reference.group(1))
    if delays == 0:
        problems.append("no port delay")
    elif len(pins) > 1:
        problems.append(f"{len(pins)} reference pins, where the port delays share one: {', '.join(sorted(pins))}")
    return problems, pins


# LEF AND DEF
def bit_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def edges(box, die):
    """Die edges that a pin's shapes reach, as a string of N, S, E, W."""
    x1, y1, x2, y2 = box
    touched = [side for side, hit in (("N", y2 >= die[3]), ("S", y1 <= die[1]), ("E", x2 >= die[2]),
                                      ("W", x1 <= die[0])) if hit]
    return "".join(touched) or "inside"


def merge(box, rect):
    if box is None:
        return rect
    return (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))


def read_lef(path, dbu):
    """Macro name, size and pins of an abstract, in the DEF's database units."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "SIZE" and pin is None:
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "layers": set(), "box": None}
            elif key == "OBS":
                in_obstruction = True
            elif key == "END":
                if in_obstruction and len(words) == 1:
                    in_obstruction = False
                elif pin is not None and words[1:2] == [pin]:
                    pin = None
            elif pin is None or in_obstruction:
                continue
            elif key == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                if key == "RECT" and words[1] == "MASK":
                    values = values[1:]
                xs = [round(value * dbu) for value in values[0::2]]
                ys = [round(value * dbu) for value in values[1::2]]
                pins[pin]["layers"].add(layer)
                pins[pin]["box"] = merge(pins[pin]["box"], (min(xs), min(ys), max(xs), max(ys)))
    if macro is None or size is None:
        raise ValueError(f"{shown(path)}: no MACRO with a SIZE")
    return macro, size, pins


# Pin shapes are given about the pin's place, turned by its orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def def_pin(statement):
    """Name, direction, layers and bounding box of one PINS statement."""
    words = statement.replace("(", " ").replace(")", " ").split()
    name = words[1]
    direction = None
    layers = set()
    box = None
    shapes = []

    def place(x, y, orientation):
        nonlocal box, shapes
        turn = ORIENTATIONS[orientation]
        for x1, y1, x2, y2 in shapes:
            corners = [turn(x1, y1), turn(x2, y2)]
            box = merge(box, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                              x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        shapes = []

    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "LAYER":
            layers.add(words[index + 1])
            index += 2
            while not re.fullmatch(r"-?\d+", words[index]):
                index += 2
            shapes.append(tuple(int(value) for value in words[index:index + 4]))
            index += 4
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            place(int(words[index + 1]), int(words[index + 2]), words[index + 3])
            index += 4
            continue
        index += 1
    return name, direction, layers, box


def read_def(path):
    """Database units, die box and pins of a routed DEF, read up to the end of its PINS."""
    dbu = None
    die = None
    pins = {}
    statement = None
    with open(path) as handle:
        for line in handle:
            if statement is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = values[0::2], values[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("PINS"):
                    statement = ""
                continue
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                name, direction, layers, box = def_pin(statement.rstrip(" ;"))
                pins[name] = {"direction": direction, "layers": layers, "box": box}
                statement = ""
        else:
            raise ValueError(f"{shown(path)}: no complete PINS section")
    if dbu is None or die is None:
        raise ValueError(f"{shown(path)}: no UNITS or DIEAREA")
    return dbu, die, pins


def compare_lef(level, lef_path, def_path, problem):
    dbu, die, def_pins = read_def(def_path)
    macro, size, lef_pins = read_lef(lef_path, dbu)
    if macro != level:
        problem(f"the LEF holds macro {macro}, not {level}")
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        problem(f"LEF SIZE {size[0] / dbu:g} x {size[1] / dbu:g} um differs from the DEF's DIEAREA "
                f"{die_size[0] / dbu:g} x {die_size[1] / dbu:g} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        problem(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problem(f"pin {name} of the LEF is not in the DEF")
    lef_die = (0, 0, size[0], size[1])
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin_ = def_pins[name]
        if lef_pin["direction"] != def_pin_["direction"]:
            problem(f"pin {name} is {lef_pin['direction']} in the LEF and {def_pin_['direction']} in the DEF")
        if lef_pin["layers"] != def_pin_["layers"]:
            problem(f"pin {name} is on {','.join(sorted(lef_pin['layers']))} in the LEF and on "
                    f"{','.join(sorted(def_pin_['layers']))} in the DEF")
        if lef_pin["box"] is None or def_pin_["box"] is None:
            problem(f"pin {name} has no shape in the {'LEF' if lef_pin['box'] is None else 'DEF'}")
            continue
        lef_edge = edges(lef_pin["box"], lef_die)
        def_edge = edges(def_pin_["box"], die)
        if lef_edge != def_edge:
            problem(f"pin {name} reaches edge {lef_edge} in the LEF and {def_edge} in the DEF")
    return def_pins


def netlist_ports(path, level):
    """Port bits of the level's module in a netlist, read from its declarations."""
    ports = set()
    started = False
    with open(path) as handle:
        for line in handle:
            if not started:
                started = re.match(rf"\s*module\s+{re.escape(level)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                name = match.group(4)
                if match.group(2) is None:
                    ports.add(name)
                else:
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            elif ports and re.match(r"\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
    if not started:
        raise ValueError(f"{shown(path)}: no module {level}")
    return ports


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith("/*") and token != "\\"]
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            name = tokens[index]
            if name == "}":
                stack.pop()
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                index += 2
                value = []
                while tokens[index] not in (";", "}"):
                    value.append(unquote(tokens[index]))
                    index += 1
                if tokens[index] == ";":
                    index += 1
                stack[-1].attributes[name] = " ".join(value)
            elif following == "(":
                index += 2
                arguments = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(unquote(tokens[index]))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(name, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].complex.setdefault(name, []).append(arguments)
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise ValueError(f"{shown(path)}: '{following}' after '{name}'")
    except IndexError:
        raise ValueError(f"{shown(path)}: ends inside a group") from None
    if len(stack) != 1:
        raise ValueError(f"{shown(path)}: {len(stack) - 1} groups left open")
    return root


def floats(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Table:
    """A Liberty lookup table, interpolated and extrapolated linearly as timers do."""

    def __init__(self, group, templates, path):
        name = group.arguments[0] if group.arguments else "scalar"
        template = templates.get(name)
        self.kind = group.kind
        self.variables = []
        self.indices = []
        for number_ in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number_}") if template else None
            if variable is None:
                break
            own = group.complex.get(f"index_{number_}") or template.complex.get(f"index_{number_}")
            if not own:
                raise ValueError(f"{shown(path)}: table {name} has no index_{number_}")
            self.variables.append(variable)
            self.indices.append(floats(own[0][0]))
        rows = [floats(row) for row in group.complex["values"][0]]
        if len(self.variables) == 0:
            self.values = rows[0][0]
        elif len(self.variables) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        elif len(self.variables) == 2:
            self.values = rows
        else:
            raise ValueError(f"{shown(path)}: three-index table {name}")

    @staticmethod
    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0.0
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def lookup(self, point):
        if not self.variables:
            return self.values
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise ValueError(f"no value for the table's {missing[0]}")
        if len(self.variables) == 1:
            index, share = self.locate(self.indices[0], point[self.variables[0]])
            row = self.values
            return row[index] + share * (row[min(index + 1, len(row) - 1)] - row[index])
        first, first_share = self.locate(self.indices[0], point[self.variables[0]])
        second, second_share = self.locate(self.indices[1], point[self.variables[1]])

        def at(row):
            values = self.values[row]
            return values[second] + second_share * (values[min(second + 1, len(values) - 1)] - values[second])
        low = at(first)
        high = at(min(first + 1, len(self.values) - 1))
        return low + first_share * (high - low)


class Liberty:
    """Cell, clock pins and the clock-to-output and setup arcs of one timing view."""

    def __init__(self, path):
        libraries = parse_liberty(path).children("library")
        if not libraries or not libraries[0].children("cell"):
            raise ValueError(f"{shown(path)}: no library with a cell")
        library = libraries[0]
        templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
        cell = library.children("cell")[0]
        self.cell = cell.arguments[0]
        self.pins = {}
        self.clocks = set()
        self.arcs = {}
        pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
        for pin in pins:
            name = pin.arguments[0]
            self.pins[name] = pin.attributes.get("direction")
            if pin.attributes.get("clock") == "true":
                self.clocks.add(name)
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type")
                if kind not in ("rising_edge", "setup_rising"):
                    continue
                if kind == "rising_edge":
                    kind = "early" if "sdf_cond" in timing.attributes else "late"
                else:
                    kind = "setup"
                tables = [Table(group, templates, path) for group in timing.groups
                          if group.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
                if not tables:
                    raise ValueError(f"{shown(path)}: pin {name} has a {kind} arc without tables")
                self.arcs[(name, kind)] = (timing.attributes.get("related_pin"), tables)


# FLAT TIMING AGAINST THE PARTITION'S LIBERTY
# Columns of flat timing's port table that the comparison reads. A table that lacks one, such
# as one written by an older flat timing script, is refused rather than read in part.
FLAT_COLUMNS = ("instance", "port", "direction", "scene", "period_ps", "clock_early_ps", "clock_early_across_ps",
                "clock_late_ps", "clock_late_across_ps", "clock_slew_ps", "clock_slew_across_ps", "early_ps",
                "early_across_ps", "late_ps", "late_across_ps", "pin_load_ff", "load_ff", "rise_slew_ps",
                "rise_slew_across_ps", "fall_slew_ps", "fall_slew_across_ps", "required_ps", "required_across_ps")


def scene_rows(path):
    run, header, rows = read_table(path)
    missing = [column for column in FLAT_COLUMNS if column not in header]
    if missing:
        raise ValueError(f"{shown(path)} has no column {', '.join(missing)}: run make flat-timing again")
    by_scene = {}
    for row in rows:
        by_scene.setdefault(row["scene"], {}).setdefault(row["port"], []).append(row)
    return run, by_scene


def stamp_of(path):
    status = os.stat(path)
    return f"{status.st_size} bytes, {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(status.st_mtime))}"


def project_of(build):
    """The project's root: the folder that holds the folder named build on the build folder's path
    (build, or a grade's folder such as build/g1200)."""
    path = os.path.abspath(build)
    while os.path.basename(path) != "build":
        parent = os.path.dirname(path)
        if parent == path:
            return os.path.dirname(os.path.abspath(build))
        path = parent
    return os.path.dirname(path)


def check_flat_run(run, project, problem):
    """Flat timing must have read the final netlist and extracted parasitics as they stand."""
    for key in ("part_netlist", "part_parasitics"):
        fields = run.get(key)
        if not fields:
            problem(f"flat timing records no {key}")
            continue
        if key == "part_parasitics" and fields[0] != "extracted":
            problem(f"flat timing ran without the partition's parasitics: {' '.join(fields)}")
            continue
        path, recorded = (fields[0], fields[1]) if key == "part_netlist" else (fields[1], fields[2])
        absolute = path if os.path.isabs(path) else os.path.join(project, path)
        if not os.path.exists(absolute):
            problem(f"{shown(absolute)}, which flat timing read, is missing")
        elif stamp_of(absolute) != recorded:
            problem(f"flat timing read {shown(absolute)} as {recorded}, and it is now {stamp_of(absolute)}: "
                    "run make flat-timing again")


def dash(row, column, fallback):
    value = number(row[column])
    return number(row[fallback]) if value is None else value


def measured(row, column):
    """A value that a timed row must have."""
    value = number(row[column])
    if value is None:
        raise ValueError(f"flat timing has no {column} at {row['instance']} {row['port']} in {row['scene']}")
    return value


def bracket(row, column):
    """A value on the driver's side of the pin and across it, the driver's where nothing is across."""
    return measured(row, f"{column}_ps"), dash(row, f"{column}_across_ps", f"{column}_ps")


def arc_range(tables, box, pick):
    """Least and greatest value of an arc, the pick of its rise and fall tables, over a box of
    operating points given as variables and their bounds. A variable given as (variable, table
    kind) holds for that table alone, so that a setup arc's rise and fall tables each read their
    own edge's data slew. The tables rise or fall steadily along each index, so the corners of
    the box bound it."""
    keys = [key for key, _ in box]
    values = []
    for corner in itertools.product(*(bounds for _, bounds in box)):
        lookups = []
        for table in tables:
            point = {}
            for key, value in zip(keys, corner):
                if isinstance(key, str):
                    point[key] = value
                elif key[1] == table.kind:
                    point[key[0]] = value
            lookups.append(table.lookup(point))
        values.append(pick(lookups))
    return min(values), max(values)


def compare_liberty(liberty, mode, corner, flat, tolerance, problem, note):
    """Clock-to-output and setup of every port bit against the flat rows of the bounding scenes."""
    scenes = [f"{mode}_{suffix}" for suffix in CORNER_SCENES[corner]]
    missing = [scene for scene in scenes if scene not in flat]
    if missing:
        problem(f"flat timing has no rows for {', '.join(missing)}")
        return
    if len(liberty.clocks) != 1:
        problem(f"{len(liberty.clocks)} clock pins in the view, where one is expected")
        return
    clock = next(iter(liberty.clocks))
    worst = {}
    counts = {"clock-to-output": 0, "setup": 0}
    unmatched = {}

    def mismatch(port, text):
        unmatched.setdefault((bit_base(port), text), []).append(port)

    def judge(kind, port, inst, least, greatest, low, high):
        excess = max(least - high - tolerance, low - tolerance - greatest)
        entry = worst.setdefault((bit_base(port), kind), [None, 0, 0])
        entry[2] += 1
        if excess > 0:
            entry[1] += 1
        if entry[0] is None or excess > entry[0][0]:
            value = least if least - high > low - greatest else greatest
            entry[0] = (excess, port, inst, value, low, high)

    ports = sorted(set().union(*(flat[scene].keys() for scene in scenes)))
    for port in ports:
        rows = [row for scene in scenes for row in flat[scene].get(port, [])]
        direction = rows[0]["direction"]
        if port not in liberty.pins:
            mismatch(port, "a pin of flat timing that the view lacks")
            continue
        if direction == "output":
            timed = [row for row in rows if number(row["late_ps"]) is not None]
            arcs = [liberty.arcs.get((port, kind)) for kind in ("early", "late")]
        else:
            timed = [row for row in rows if number(row["required_ps"]) is not None]
            arcs = [liberty.arcs.get((port, "setup"))]
        kind = "clock-to-output" if direction == "output" else "setup"
        if timed and None in arcs:
            mismatch(port, f"no {kind} arc, where flat timing times a path through the pin")
            continue
        if not timed:
            if any(arcs):
                mismatch(port, f"a {kind} arc, where flat timing times no path through the pin")
            continue
        if any(arc[0] != clock for arc in arcs):
            mismatch(port, f"{kind} arc related to another pin than the clock pin {clock}")
            continue
        counts[kind] += 1
        by_instance = {}
        for row in timed:
            by_instance.setdefault(row["instance"], []).append(row)
        for inst, own in sorted(by_instance.items()):
            # The pin's own time lies between the two sides of it that flat timing reads, and so
            # do its slews and, for an output, the load that its driver sees. Each arc is read
            # against the clock arrival that it stands for: the early arc and setup (captured on
            # the early clock) against the early arrival, the late arc against the late one.
            if direction == "output":
                for group, (_, tables) in zip(("early", "late"), arcs):
                    ranges = [arc_range(tables, (
                        ("input_net_transition", bracket(row, "clock_slew")),
                        ("total_output_net_capacitance", (measured(row, "pin_load_ff"), measured(row, "load_ff")))),
                        min if group == "early" else max) for row in own]
                    clocks = [bracket(row, f"clock_{group}") for row in own]
                    lows = [measured(row, f"{group}_ps") - clock[1] for row, clock in zip(own, clocks)]
                    highs = [bracket(row, group)[1] - clock[0] for row, clock in zip(own, clocks)]
                    judge(kind, port, inst, min(r[0] for r in ranges), max(r[1] for r in ranges), min(lows), max(highs))
            else:
                tables = arcs[0][1]
                ranges = [arc_range(tables, (
                    ("related_pin_transition", bracket(row, "clock_slew")),
                    (("constrained_pin_transition", "rise_constraint"), bracket(row, "rise_slew")),
                    (("constrained_pin_transition", "fall_constraint"), bracket(row, "fall_slew"))), max)
                    for row in own]
                clocks = [bracket(row, "clock_early") for row in own]
                requireds = [bracket(row, "required") for row in own]
                lows = [clock[0] + measured(row, "period_ps") - required[1]
                        for row, clock, required in zip(own, clocks, requireds)]
                highs = [clock[1] + measured(row, "period_ps") - required[0]
                         for row, clock, required in zip(own, clocks, requireds)]
                judge(kind, port, inst, min(r[0] for r in ranges), max(r[1] for r in ranges), min(lows), max(highs))

    for (group, text), bits in sorted(unmatched.items()):
        problem(f"{group}: {text} ({len(bits)} bits, {bits[0]} first)")
    largest = None
    for (group, kind), ((excess, port, inst, value, low, high), failed, total) in sorted(worst.items()):
        largest = excess if largest is None else max(largest, excess)
        if excess > 0:
            problem(f"{group} {kind} {value:.1f} ps at {inst} {port}, where flat timing measured "
                    f"{low:.1f} to {high:.1f} ps ({failed} of {total} values off by more than {tolerance:g} ps)")
    if largest is None:
        problem("no arc compared with flat timing")
        return
    outside = max(largest + tolerance, 0.0)
    note(f"clock-to-output of {counts['clock-to-output']} outputs and setup of {counts['setup']} inputs "
         f"match {' and '.join(scenes)}, at most {outside:.1f} ps outside flat timing's brackets (tolerance {tolerance:g} ps)")


# ONE LEVEL
class Level:
    """The checks of one level's hand-off set, each printing PASS or FAIL lines."""

    def __init__(self, level, args):
        self.level = level
        self.args = args
        self.failures = 0
        self.project = project_of(args.build)
        self.views = os.path.join(args.build, level, "views")
        # The build folder as the Makefile names it (build, or a grade's folder under it)
        self.build_name = os.path.relpath(os.path.abspath(args.build), self.project)

    def problem(self, text):
        self.failures += 1
        print(f"FAIL {self.level}: {text}")

    def note(self, text):
        print(f"PASS {self.level}: {text}")

    def run(self):
        found = self.presence()
        self.copies(found)
        pins = self.layout(found)
        if self.level == PARTITION:
            flat = self.flat_rows()
        else:
            flat = None
        for path, (kind, detail) in sorted(found.items()):
            if kind == "Liberty":
                self.liberty(path, detail, pins, flat)
        if self.level == TOP:
            self.partition_record()
        return self.failures

    def presence(self):
        files = view_files(self.args.build, self.level)
        found = {}
        for kind, path, detail in files:
            if not os.path.exists(path):
                self.problem(f"{kind} view {shown(path)} is missing")
            elif os.path.getsize(path) == 0:
                self.problem(f"{kind} view {shown(path)} is empty")
            else:
                found[path] = (kind, detail)
        self.note(f"{len(found)} of {len(files)} views present in {shown(self.views)}")
        return found

    def copies(self, found):
        """The SDC files are the frozen ones, the resolved SDC stand alone, and the SPEF is the
        level's own."""
        resolved = {}
        failures = self.failures
        for path, (kind, detail) in sorted(found.items()):
            if kind == "resolved SDC":
                problems, pins = resolved_sdc_problems(path)
                for text in problems:
                    self.problem(f"{shown(path)}: {text}")
                resolved[detail] = pins
            elif kind == "SDC":
                frozen = os.path.join(self.args.constraints, f"{self.level}_{detail[0]}.sdc")
                if not os.path.exists(frozen) or sha256(frozen) != sha256(path):
                    self.problem(f"{shown(path)} differs from {shown(frozen)}")
            elif kind == "SPEF":
                with open(path, errors="replace") as handle:
                    design = re.search(r'^\*DESIGN\s+"([^"]*)"', handle.read(4096), re.M)
                if design is None or design.group(1) != self.level:
                    self.problem(f"{shown(path)} is the SPEF of {design.group(1) if design else 'no design'}")
        expected = sum(1 for kind, _, _ in view_files(self.args.build, self.level) if kind == "resolved SDC")
        if resolved and len(resolved) == expected and self.failures == failures:
            pins = {}
            for (mode, corner), names in resolved.items():
                pins.setdefault(corner, set()).update(names)
            listed = "; ".join(f"{corner} {', '.join(sorted(pins[corner]))}" for corner in CORNER_VIEWS if corner in pins)
            self.note(f"the {expected} resolved SDC stand alone, with the reference pins {listed}")

    def layout(self, found):
        """LEF and netlist against the routed DEF; returns the DEF's signal pins."""
        def_path = os.path.join(self.args.build, self.level, "final", f"{self.level}.def")
        lef_path = os.path.join(self.views, f"{self.level}.lef")
        netlist = os.path.join(self.views, f"{self.level}.v")
        if not os.path.exists(def_path):
            self.problem(f"the routed DEF {shown(def_path)} is missing")
            return None
        try:
            if lef_path in found:
                before = self.failures
                def_pins = compare_lef(self.level, lef_path, def_path, self.problem)
                if self.failures == before:
                    self.note(f"LEF outline and {len(def_pins)} pins, with their layers and edges, match {shown(def_path)}")
            else:
                def_pins = read_def(def_path)[2]
            pins = {name for name in def_pins if name not in ("VDD", "VSS")}
            if netlist in found:
                ports = netlist_ports(netlist, self.level)
                if ports == pins:
                    self.note(f"the netlist's {len(ports)} ports are the DEF's signal pins")
                else:
                    self.problem(f"the netlist's ports differ from the DEF's signal pins (netlist only: "
                                 f"{sorted(ports - pins)[:3]}, DEF only: {sorted(pins - ports)[:3]})")
        except (OSError, ValueError, IndexError, KeyError) as error:
            self.problem(f"layout views: {error}")
            return None
        return pins

    def flat_rows(self):
        try:
            run, flat = scene_rows(self.args.flat)
        except (OSError, ValueError, KeyError) as error:
            self.problem(f"flat timing: {error}")
            return None
        check_flat_run(run, self.project, self.problem)
        return flat

    def liberty(self, path, detail, pins, flat):
        name = os.path.basename(path)
        try:
            liberty = Liberty(path)
        except (OSError, ValueError, IndexError, KeyError) as error:
            self.problem(f"{name}: {error}")
            return
        if liberty.cell != self.level:
            self.problem(f"{name} models cell {liberty.cell}, not {self.level}")
        if pins is not None and set(liberty.pins) != pins:
            self.problem(f"{name}: its pins differ from the DEF's signal pins (view only: "
                         f"{sorted(set(liberty.pins) - pins)[:3]}, DEF only: {sorted(pins - set(liberty.pins))[:3]})")
        if flat is None:
            return
        before = self.failures
        summary = []
        try:
            compare_liberty(liberty, detail[0], detail[1], flat, self.args.tolerance,
                            lambda text: self.problem(f"{name}: {text}"), summary.append)
        except ValueError as error:
            self.problem(f"{name}: {error}")
        if self.failures == before:
            for text in summary:
                self.note(f"{name}: {text}")

    def partition_record(self):
        """The partition's views must be those that the top's last layout stage was built with."""
        stamp = self.args.top_stamp or os.path.join(self.args.build, TOP, "15_final.inputs")
        if not os.path.exists(stamp):
            self.problem(f"the top's build record {shown(stamp)} is missing")
            return
        recorded = {}
        with open(stamp) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[1].startswith(f"{self.build_name}/{PARTITION}/views/"):
                    recorded[words[1]] = words[0]
        if not recorded:
            self.problem(f"{shown(stamp)} names no view of {PARTITION}")
            return
        before = self.failures
        for path, digest in sorted(recorded.items()):
            absolute = os.path.join(self.project, path)
            if not os.path.exists(absolute):
                self.problem(f"{path}, which the top was built with, is missing")
            elif sha256(absolute) != digest:
                self.problem(f"{path} is not the one the top was built with ({shown(stamp)})")
        if self.failures == before:
            self.note(f"the {len(recorded)} views of {PARTITION} are those the top was built with")


def check_extraction(rules, problem, note):
    """One SPEF a level serves every corner only while the extraction rules hold one corner."""
    if not os.path.exists(rules):
        problem(f"the extraction rules {rules} are missing")
        return
    with open(rules) as handle:
        corners = len(re.findall(r"^DensityModel\s+\d+", handle.read(), re.M))
    if corners != 1:
        problem(f"the extraction rules {rules} hold {corners} corners, and the views have one SPEF a level")
    else:
        note(f"the extraction rules hold one corner, so one SPEF a level serves every corner")


def main():
    parser = argparse.ArgumentParser(description="Completeness and consistency of the hand-off views of each level.")
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help=f"levels to check, by default {' and '.join(LEVELS)}")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder of the levels")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"), help="the frozen SDC files")
    parser.add_argument("--flat", help="flat timing's table of partition port times (default BUILD/flat/port_arcs.tsv)")
    parser.add_argument("--top-stamp", help="input checksums of the top's last layout stage "
                        f"(default BUILD/{TOP}/15_final.inputs)")
    parser.add_argument("--rc-rules", default=os.path.join(PLATFORM, "rcx_patterns.rules"))
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps between a view and flat timing")
    args = parser.parse_args()
    args.flat = args.flat or os.path.join(args.build, "flat", "port_arcs.tsv")
    unknown = [level for level in args.levels if level not in LEVELS]
    if unknown:
        parser.error(f"no level {unknown[0]}; the levels are {', '.join(LEVELS)}")
    args.levels = args.levels or list(LEVELS)
    global PROJECT
    PROJECT = project_of(args.build)

    failures = 0

    def problem(text):
        nonlocal failures
        failures += 1
        print(f"FAIL extraction: {text}")

    check_extraction(args.rc_rules, problem, lambda text: print(f"PASS extraction: {text}"))
    for level in args.levels:
        failures += Level(level, args).run()
    print(f"VERDICT {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
