#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# OUTLINE AND MACROS
# R0 view with the spine to the west, in um. The core is the 66% outline at about 1.5:1.
CORE_WIDTH, CORE_HEIGHT, CORE_SOUTH = 195.37, 130.68, 0.54
CORE_NORTH = CORE_SOUTH + CORE_HEIGHT
BANK_WIDTH, BANK_HEIGHT, TABLE_BANK_HEIGHT = 16.72, 42.0, 21.6
PIN_CHANNEL, HALO, PIN_TRACK = 10.0, 2.0, 0.048
PAIR_WIDTH = 2 * BANK_WIDTH + PIN_CHANNEL

# The bank rows stand on the M4 track grid, up to one pitch inside the core.
SOUTH_ROW = math.ceil(round(CORE_SOUTH / PIN_TRACK, 6)) * PIN_TRACK
NORTH_ROW = math.floor(round((CORE_NORTH - BANK_HEIGHT) / PIN_TRACK, 6)) * PIN_TRACK
TABLE_ROW = math.floor(round((CORE_NORTH - TABLE_BANK_HEIGHT) / PIN_TRACK, 6)) * PIN_TRACK
BAND = (SOUTH_ROW + BANK_HEIGHT + HALO, NORTH_ROW - HALO)
TABLE_BANK_X = PAIR_WIDTH + 2 * HALO

# Footprints that block M1 to M4
MACROS = [(x, y, x + BANK_WIDTH, y + BANK_HEIGHT)
          for x in (0.0, BANK_WIDTH + PIN_CHANNEL, CORE_WIDTH - PAIR_WIDTH, CORE_WIDTH - BANK_WIDTH)
          for y in (SOUTH_ROW, NORTH_ROW)]
MACROS.append((TABLE_BANK_X, TABLE_ROW, TABLE_BANK_X + BANK_WIDTH, TABLE_ROW + TABLE_BANK_HEIGHT))


def seed_box(west, south, east, north):
    return (west * CORE_WIDTH, CORE_SOUTH + south * CORE_HEIGHT, east * CORE_WIDTH, CORE_SOUTH + north * CORE_HEIGHT)


def pin_channel(x, y):
    return (x + BANK_WIDTH, y, x + BANK_WIDTH + PIN_CHANNEL, y + BANK_HEIGHT)


# REGIONS
# Logic regions follow the global placement's seed boxes. A bank pair sits at its pin channel, where
# every pin of both banks lies, and the table bank at its east pin edge.
THIRD = (BAND[1] - BAND[0]) / 3
EIGHTH = (BAND[1] - BAND[0]) / 8
CHANNELS = [f"chan_{direction}{channel}" for channel in range(4) for direction in ("tx", "rx")]
REGIONS = {
    "encode pair, spine end": pin_channel(0.0, NORTH_ROW),
    "encode pair, channel end": pin_channel(CORE_WIDTH - PAIR_WIDTH, NORTH_ROW),
    "decode pair, spine end": pin_channel(0.0, SOUTH_ROW),
    "decode pair, channel end": pin_channel(CORE_WIDTH - PAIR_WIDTH, SOUTH_ROW),
    "table bank": (TABLE_BANK_X + BANK_WIDTH, TABLE_ROW, TABLE_BANK_X + BANK_WIDTH, TABLE_ROW + TABLE_BANK_HEIGHT),
    "encoder lanes, spine end": seed_box(0.25, 0.55, 0.50, 1.00),
    "encoder lanes, channel end": seed_box(0.50, 0.55, 0.76, 1.00),
    "decoder lanes, spine end": seed_box(0.24, 0.00, 0.50, 0.52),
    "decoder lanes, channel end": seed_box(0.50, 0.00, 0.77, 0.52),
    "encoder control": seed_box(0.44, 0.60, 0.56, 0.70),
    "decoder control": seed_box(0.44, 0.30, 0.56, 0.40),
    "encode table registers": seed_box(0.46, 0.72, 0.54, 0.82),
    "decode table registers": seed_box(0.46, 0.18, 0.54, 0.28),
    "table-store control": seed_box(0.34, 0.82, 0.40, 0.96),
    "encode bank control, spine end": seed_box(0.08, 0.60, 0.14, 0.66),
    "encode bank control, channel end": seed_box(0.86, 0.60, 0.92, 0.66),
    "decode bank control, spine end": seed_box(0.08, 0.34, 0.14, 0.40),
    "decode bank control, channel end": seed_box(0.86, 0.34, 0.92, 0.40),
    "ingress": seed_box(0.00, 0.50, 0.12, 0.66),
    "egress": seed_box(0.00, 0.34, 0.12, 0.50),
    "reset and flags": seed_box(0.00, 0.34, 0.12, 0.66),
    "packer": seed_box(0.80, 0.50, 0.92, 0.66),
    "unpacker": seed_box(0.80, 0.34, 0.92, 0.50),
    "west pins, ingress": (0.0, BAND[1] - THIRD, 0.0, BAND[1]),
    "west pins, clock, reset and scan": (0.0, BAND[0] + THIRD, 0.0, BAND[1] - THIRD),
    "west pins, egress": (0.0, BAND[0], 0.0, BAND[0] + THIRD),
}
for index, port in enumerate(CHANNELS):
    REGIONS[f"{port} pins"] = (CORE_WIDTH, BAND[1] - (index + 1) * EIGHTH, CORE_WIDTH, BAND[1] - index * EIGHTH)
    REGIONS[f"{port} port"] = (0.94 * CORE_WIDTH, BAND[1] - (index + 1) * EIGHTH, CORE_WIDTH, BAND[1] - index * EIGHTH)

# Instance name patterns, first match wins. Cells at the top of the netlist follow their driver.
PLACES = [
    (r"gen_enc_bank\[[01]\]\.u_bank\.u_memory\.u_sram$", "encode pair, spine end"),
    (r"gen_enc_bank\[[23]\]\.u_bank\.u_memory\.u_sram$", "encode pair, channel end"),
    (r"gen_dec_bank\[[01]\]\.u_bank\.u_memory\.u_sram$", "decode pair, spine end"),
    (r"gen_dec_bank\[[23]\]\.u_bank\.u_memory\.u_sram$", "decode pair, channel end"),
    (r"u_table_store\.u_memory\.u_sram$", "table bank"),
    (r"u_encoder\.gen_lane\[[0145]\]\.", "encoder lanes, spine end"),
    (r"u_encoder\.gen_lane\[[2367]\]\.", "encoder lanes, channel end"),
    (r"u_decoder\.gen_lane\[[0145]\]\.", "decoder lanes, spine end"),
    (r"u_decoder\.gen_lane\[[2367]\]\.", "decoder lanes, channel end"),
    (r"u_encoder\.", "encoder control"),
    (r"u_decoder\.", "decoder control"),
    (r"u_enc_table\.", "encode table registers"),
    (r"u_dec_table\.", "decode table registers"),
    (r"u_table_store\.", "table-store control"),
    (r"gen_enc_bank\[[01]\]\.", "encode bank control, spine end"),
    (r"gen_enc_bank\[[23]\]\.", "encode bank control, channel end"),
    (r"gen_dec_bank\[[01]\]\.", "decode bank control, spine end"),
    (r"gen_dec_bank\[[23]\]\.", "decode bank control, channel end"),
    (r"u_(ingress|ing_port)\.", "ingress"),
    (r"u_(egress|egr_port)\.", "egress"),
    (r"u_(reset|flags)\.", "reset and flags"),
    (r"u_packer\.", "packer"),
    (r"u_unpacker\.", "unpacker"),
] + [(rf"gen_{port[5:7]}_port\[{port[7]}\]\.", f"{port} port") for port in CHANNELS]
PORT_PLACES = [
    (r"ing_", "west pins, ingress"),
    (r"(clk|rst_n|scan_)", "west pins, clock, reset and scan"),
    (r"egr_", "west pins, egress"),
] + [(port + "_", f"{port} pins") for port in CHANNELS]

# ROUTING
# Track pitches from the platform's track definitions. M2 has seven tracks a row, and one of them
# lies on the row's rail.
ADJUSTMENT = 0.20
PITCH = {"M2": 0.270 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064}
CROSSING = {"x": ("M2", "M4", "M6"), "y": ("M3", "M5")}
BLOCKED_BY_MACROS = ("M2", "M3", "M4")
MINIMUM = {"M5": (0.024, 0.024), "M6": (0.032, 0.032)}  # wire width and spacing

# A VDD and VSS strap pair every pitch: (width, gap, pitch)
STRAPS = {"M5": (0.216, 0.072, 5.4), "M6": (0.288, 0.096, 10.8)}
SRAM_STRAPS = {"M5": (0.120, 0.072, 4.32)}

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# NETLIST
def parse(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None:
            raise NetlistError(f"{path}: the netlist ends before endmodule")
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}' but found '{token}' at token {position}")
        return token.lstrip("\\")

    widths, ports, cells = {}, {}, {}

    def bits(name, select=None):
        if select is not None:
            low, high = sorted(select)
            return [f"{name}[{index}]" for index in range(low, high + 1)]
        if name in widths and widths[name] is not None:
            return bits(name, widths[name])
        return [name]

    def expression():
        token = take()
        if token == "{":
            result = expression()
            while take() == ",":
                result += expression()
            return result
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"{path}: unexpected '{token}' in a connection at token {position}")
        if peek() != "[":
            return bits(token)
        take("[")
        first = int(take())
        last = int(take()) if take() == ":" else None
        if last is not None:
            take("]")
        return bits(token, (first, last if last is not None else first))

    take("module")
    take()
    take("(")
    while take() != ")":
        pass
    take(";")
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            select = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                select = (high, int(take()))
                take("]")
            while True:
                name = take()
                widths[name] = select
                if keyword != "wire":
                    for bit in bits(name):
                        ports[bit] = keyword
                if take() == ";":
                    break
        elif keyword == "assign":
            raise NetlistError(f"{path}: assign statements are not handled (token {position})")
        else:
            name = take()
            connections = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                connections[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            cells[name] = (keyword, connections)
    if position != len(tokens):
        raise NetlistError(f"{path}: text after endmodule; a flat netlist of one module is expected")
    if not cells:
        raise NetlistError(f"{path}: the netlist holds no cells")
    return ports, cells


def connect(ports, cells):
    drivers, loads = {}, defaultdict(list)
    for bit, direction in ports.items():
        if direction == "input":
            drivers[bit] = ("port", bit)
        else:
            loads[bit].append(("port", bit))
    for name, (_, connections) in cells.items():
        for pin, connected in connections.items():
            for bit in connected:
                if bit is None:
                    continue
                if pin in OUTPUT_PINS:
                    if bit in drivers:
                        raise NetlistError(f"net {bit} has two drivers, {drivers[bit][1]} and {name}")
                    drivers[bit] = ("cell", name)
                else:
                    loads[bit].append(("cell", name))
    for bit in loads:
        if bit not in drivers:
            raise NetlistError(f"net {bit} has loads but no driver; is its driving pin missing from OUTPUT_PINS?")
    return drivers, loads


def unit_of(name):
    match = re.match(r"(u_(?:en|de)coder\.gen_lane\[\d+\]|[^.]+)\.", name)
    return match.group(1) if match else None


def place(ports, cells, drivers, loads):
    homes = {}
    for bit in ports:
        region = next((region for pattern, region in PORT_PLACES if re.match(pattern, bit)), None)
        if region is None:
            raise NetlistError(f"no region claims port {bit}")
        homes[("port", bit)] = (region, "east edge" if region.startswith("chan") else "west edge")

    def cell_home(name, seen=()):
        if ("cell", name) in homes:
            return homes[("cell", name)]
        if unit_of(name):
            region = next((region for pattern, region in PLACES if re.match(pattern, name)), None)
            if region is None:
                raise NetlistError(f"no region claims cell {name}")
            home = (region, unit_of(name))
        else:
            # Top-level glue takes its driver's place, or its first load's if it has no driver.
            _, connections = cells[name]
            inputs = [bit for pin, bits in connections.items() if pin not in OUTPUT_PINS for bit in bits if bit]
            outputs = [bit for pin, bits in connections.items() if pin in OUTPUT_PINS for bit in bits if bit]
            ends = [drivers[bit] for bit in inputs if bit in drivers] + [end for bit in outputs for end in loads[bit]]
            ends = [end for end in ends if end[1] not in seen + (name,)]
            if not ends:
                raise NetlistError(f"no region claims cell {name}: it connects to nothing placed")
            kind, other = ends[0]
            home = homes[(kind, other)] if kind == "port" else cell_home(other, seen + (name,))
        homes[("cell", name)] = home
        return home

    for name in cells:
        cell_home(name)
    return homes


# BUSES
def stem(bit, ports, drivers, cells):
    # Inverters and buffers between a register and its loads keep the register's name.
    for _ in range(4):
        if bit in ports:
            return re.sub(r"\[\d+\]$", "", bit)
        kind, name = drivers.get(bit, (None, None))
        if kind != "cell":
            return None
        master, connections = cells[name]
        if master.startswith("fakeram"):
            return name.replace(".u_memory.u_sram", "") + ".rd_out"
        if not re.fullmatch(r"_\d+_", name.split(".")[-1]):
            return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
        inputs = [bit for pin, bits in connections.items() if pin not in OUTPUT_PINS for bit in bits if bit]
        if len(inputs) != 1:
            return None
        bit = inputs[0]
    return None


def indices(numbers):
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in runs)


def collapse(units):
    groups = defaultdict(list)
    for unit in units:
        match = re.fullmatch(r"(.*?)\[(\d+)\](.*)", unit)
        if match:
            groups[(match.group(1), match.group(3))].append(int(match.group(2)))
        else:
            groups[(unit, None)] = []
    return ", ".join(head if tail is None else f"{head}[{indices(numbers)}]{tail}"
                     for (head, tail), numbers in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1] or "")))


# SUPPLY
def supply(axis, at):
    start, end = (CORE_SOUTH, CORE_NORTH) if axis == "x" else (0.0, CORE_WIDTH)
    over_macros = 0.0
    for x1, y1, x2, y2 in MACROS:
        low, high, across = (y1, y2, (x1, x2)) if axis == "x" else (x1, x2, (y1, y2))
        if across[0] <= at <= across[1]:
            over_macros += max(0.0, min(high, end) - max(low, start))
    rows = []
    for layer in CROSSING[axis]:
        length = end - start - (over_macros if layer in BLOCKED_BY_MACROS else 0.0)
        tracks = length / PITCH[layer]
        if layer == "M2":
            straps = tracks / 7
        else:
            # A strap pair takes every track whose wire would come closer to it than the minimum
            # spacing. Over the banks the SRAM grid takes the core grid's place.
            spans = [(length - over_macros, STRAPS), (over_macros, SRAM_STRAPS)] if layer in SRAM_STRAPS \
                else [(length, STRAPS)]
            straps = 0.0
            for span, table in spans:
                if layer in table:
                    width, gap, pitch = table[layer]
                    wire, spacing = MINIMUM[layer]
                    straps += span / pitch * (2 * width + gap + 2 * spacing + wire) / PITCH[layer]
        adjusted = (tracks - straps) * ADJUSTMENT
        rows.append((layer, length, tracks, straps, adjusted, tracks - straps - adjusted))
    return rows, over_macros


# REPORT
def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def side(region, axis, at):
    x1, y1, x2, y2 = REGIONS[region]
    centre = (x1 + x2) / 2 if axis == "x" else (y1 + y2) / 2
    if abs(centre - at) < 1e-6:
        return 0
    return 1 if centre > at else -1


def main():
    parser = argparse.ArgumentParser(description="Nets and routing tracks across the cuts of the esc_codec floorplan.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "esc_codec", "synth.v"))
    parser.add_argument("--narrowest", type=int, default=8, help="narrowest bus listed on its own line")
    arguments = parser.parse_args()

    try:
        ports, cells = parse(arguments.netlist)
        drivers, loads = connect(ports, cells)
        homes = place(ports, cells, drivers, loads)
    except (OSError, ValueError, NetlistError) as error:
        print(f"crossing_budget: {error}", file=sys.stderr)
        return 1

    cuts = [
        ("spine-end pairs, east side", "x", PAIR_WIDTH),
        ("table register files", "x", CORE_WIDTH / 2),
        ("channel-end pairs, west side", "x", CORE_WIDTH - PAIR_WIDTH),
        ("midline between the halves", "y", CORE_SOUTH + CORE_HEIGHT / 2),
    ]

    # NETS ACROSS EACH CUT
    crossing = {title: Counter() for title, _, _ in cuts}
    for bit, driver in drivers.items():
        if not loads[bit]:
            continue
        source = homes[driver]
        sinks = {homes[end] for end in loads[bit]}
        regions = {home[0] for home in sinks | {source}}
        name = stem(bit, ports, drivers, cells) or f"{source[1]} logic"
        to = collapse({home[1] for home in sinks} - {source[1]}) or source[1]
        for title, axis, at in cuts:
            sides = {side(region, axis, at) for region in regions}
            if -1 in sides and 1 in sides:
                crossing[title][(name, source[1], to)] += 1

    # SUPPLY AGAINST DEMAND
    layers, budget = [], []
    for title, axis, at in cuts:
        rows, over_macros = supply(axis, at)
        tracks = sum(row[-1] for row in rows)
        demand = sum(crossing[title].values())
        budget.append((demand / tracks, title, demand, tracks))
        where = f"{axis} = {at:.2f}"
        for index, (layer, length, raw, straps, adjusted, left) in enumerate(rows):
            layers.append((title if index == 0 else "", where if index == 0 else "",
                           f"{over_macros:.2f}" if index == 0 else "", layer, f"{length:.2f}",
                           f"{raw:.0f}", f"{straps:.0f}", f"{adjusted:.0f}", f"{left:.0f}"))
        layers.append(("", "", "", "all", "", "", "", "", f"{tracks:.0f}"))

    print(f".. Generated by scripts/crossing_budget.py from {os.path.relpath(arguments.netlist, ROOT)}.")
    print("")
    print(textwrap.fill(f"Tracks across each cut on M2 to M6, less the straps' share and the router's adjustment "
                        f"of {ADJUSTMENT:.2f}. M2 to M4 lose the length that runs over the banks.", 78))
    print("")
    print("\n".join(grid(("cut", "position (um)", "over banks (um)", "layer", "open (um)", "tracks", "straps",
                          "adjustment", "supply"), layers)))
    print("\n".join(grid(("cut", "nets crossing", "supply", "margin", "use"),
                         [(title, f"{demand:,}", f"{tracks:,.0f}", f"{tracks - demand:,.0f}", f"{100 * use:.0f}%")
                          for use, title, demand, tracks in budget])))
    for title, axis, at in cuts:
        buses = sorted(crossing[title].items(), key=lambda item: (-item[1], item[0]))
        listed = [bus for bus in buses if bus[1] >= arguments.narrowest]
        rest = buses[len(listed):]
        rows = [(f"``{name}``", width, source, to) for (name, source, to), width in listed]
        if rest:
            rows.append((f"{len(rest)} narrower buses", sum(width for _, width in rest), "", ""))
        rows.append(("all", sum(crossing[title].values()), "", ""))
        print(textwrap.fill(f"Buses across the cut at the {title} ({axis} = {at:.2f} um), widest first:", 78))
        print("")
        print("\n".join(grid(("bus", "nets", "from", "to"), rows)))
    use, title, demand, tracks = max(budget)
    print(textwrap.fill(f"The tightest cut is the one at the {title}: {demand:,} nets against {tracks:,.0f} "
                        f"tracks ({100 * use:.0f}%), a margin of {tracks - demand:,.0f} tracks.", 78))
    return 0


if __name__ == "__main__":
    sys.exit(main())
