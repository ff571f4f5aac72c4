#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
CONSTANT = re.compile(r"\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+$")
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DIRECTIONS = ("input", "output", "inout")
SCAN_PORTS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.order = []
        self.vectors = {}      # declared vector nets, ports included
        self.instances = {}    # name -> (cell, {pin: [bits, msb first]})
        self.assigns = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


# NETLIST READING
def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def strip_netlist(source, target):
    kept = []
    removed = 0
    with open(source) as handle:
        for line in handle:
            if PHYSICAL.match(line):
                removed += 1
            else:
                kept.append(line)
    text = "".join(kept)
    if target is not None:
        Path(target).write_text(text)
    return text, removed


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if CONSTANT.match(token):
            width = int(token.split("'")[0] or 1)
            return [token] * width if width == 1 else [f"1'b{bit}" for bit in bin_digits(token, width)]
        name = token
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token == "wire":
                span = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.vectors[name] = span
                    if token != "wire":
                        module.ports[name] = (token, *(span or (None, None)))
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                cell = token
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(self.take(), 0)
                name = self.take().lstrip("\\")
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)


def bin_digits(token, width):
    base_char = token.split("'")[1].lstrip("sS")[0].lower()
    digits = token.split("'")[1].lstrip("sS")[1:].replace("_", "")
    if base_char == "b":
        text = digits
    else:
        text = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base_char]))[2:]
    return text.rjust(width, "0")[-width:]


def read_modules(text):
    parser = Parser(tokens_of(text))
    modules = {}
    while parser.peek() is not None:
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    return modules


# PIN DIRECTIONS OF MODELS
def model_outputs(path):
    outputs = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", Path(path).read_text(), re.S):
        tokens = tokens_of(body)
        name = tokens[0]
        names = set()
        index = 1
        while index < len(tokens):
            if tokens[index] == "output":
                index += 1
                while index < len(tokens) and tokens[index] not in (";", ")") + DIRECTIONS:
                    token = tokens[index]
                    if token == "[":
                        while tokens[index] != "]":
                            index += 1
                    elif re.match(r"[A-Za-z_]", token) and token not in ("wire", "reg", "logic", "signed"):
                        names.add(token)
                    index += 1
            else:
                index += 1
        outputs[name] = names
    return outputs


def base_cell(name):
    return VT_SUFFIX.sub("", name)


# CELL FUNCTIONS FROM THE LIBRARY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            pins = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", chunk):
                rest = chunk[match.end():]
                stop = re.search(r"\b(pin|ff|latch)\s*\(", rest)
                rest = rest[:stop.start()] if stop else rest
                direction = re.search(r"direction\s*:\s*(\w+)", rest)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest)
                pins[match.group(1)] = (direction.group(1) if direction else None,
                                        function.group(1) if function else None)
            state = None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?next_state\s*:\s*\"([^\"]*)\"", chunk)
            latch = re.search(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?data_in\s*:\s*\"([^\"]*)\"", chunk)
            if flop:
                state = ("ff", flop.group(1), flop.group(2), flop.group(3))
            elif latch:
                state = ("latch", latch.group(1), latch.group(2), latch.group(3))
            cells[name] = (pins, state)
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            position += 1
        elif token in "01":
            value = token == "1"
        else:
            value = values[token]
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = not value
        return value

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in "*&" or tokens[position] not in "+|^)'"):
            if tokens[position] in "*&":
                position += 1
            value = primary() and value
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in "+|^":
            operator = tokens[position]
            position += 1
            other = both()
            value = (value != other) if operator == "^" else (value or other)
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{expression}'")
    return result


def polarity(library, cell, input_pin, output_pin, fixed=None):
    # True when the output is the complement of the input, None when the output does not follow it
    if cell not in library:
        return None
    pins, state = library[cell]
    if output_pin not in pins or pins[output_pin][1] is None:
        return None
    function = pins[output_pin][1]
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    results = []
    for level in (False, True):
        values = {pin: False for pin in inputs}
        values.update(fixed or {})
        values[input_pin] = level
        if state is None:
            if set(re.findall(r"[A-Za-z_]\w*", function)) != {input_pin}:
                return None
            results.append(evaluate(function, values))
            continue
        _, true_name, complement_name, next_state = state
        seen = set()
        for other in (False, True):
            for pin in inputs:
                if pin != input_pin and pin not in (fixed or {}) and pin != "CLK":
                    values[pin] = other
            seen.add(evaluate(next_state, values))
        if len(seen) != 1:
            return None
        stored = seen.pop()
        results.append(evaluate(function, {true_name: stored, complement_name: not stored}))
    if results == [False, True]:
        return False
    if results == [True, False]:
        return True
    return None


# CHAIN LIST
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                       "length": int(words[4]), "elements": []}
            chains[current["index"]] = current
        elif current is None:
            raise SystemExit(f"{path}:{number}: element before the first chain line")
        elif words[0] == "lockup" and len(words) == 2:
            current["elements"].append(("lockup", words[1].replace("\\", "")))
        elif words[0] == "partition" and len(words) == 3:
            current["elements"].append(("partition", words[1].replace("\\", ""), int(words[2])))
        elif len(words) == 1:
            current["elements"].append(("flop", words[0].replace("\\", "")))
        else:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
    return chains


# TRACING
class Level:
    def __init__(self, module, outputs, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.missing = set()
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
        for name, (cell, pins) in module.instances.items():
            names = outputs.get(cell, outputs.get(base_cell(cell)))
            if names is None:
                self.missing.add(cell)
                continue
            for pin, bits in pins.items():
                if pin not in names:
                    continue
                if len(bits) == 1:
                    self.drivers[bits[0]] = (name, pin)
                else:
                    for offset, bit in enumerate(bits):
                        self.drivers[bit] = (name, f"{pin}[{len(bits) - 1 - offset}]")

    def pin_net(self, instance, pin, bit=None):
        if instance not in self.module.instances:
            raise TraceError(f"no instance {instance}")
        cell, pins = self.module.instances[instance]
        bits = pins.get(pin)
        if not bits:
            raise TraceError(f"{instance}.{pin} is open")
        if bit is None:
            return bits[0]
        return bits[len(bits) - 1 - bit]

    def cell_of(self, instance):
        return self.module.instances[instance][0]

    def trace(self, net, source):
        # Walks back from a scan input through buffers and inverters to the element before it
        inverted = False
        path = []
        for _ in range(1000):
            if CONSTANT.match(net):
                raise TraceError(f"tied to {net}")
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"net {net} has no driver")
            if driver == source:
                return inverted, path
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                raise TraceError(f"reaches port {driver[1]} instead of {describe(source)}")
            instance, pin = driver
            cell, pins = self.module.instances[instance]
            inputs = [name for name, bits in pins.items() if len(bits) == 1 and name != pin]
            flip = polarity(self.library, cell, inputs[0], pin) if len(inputs) == 1 else None
            if flip is None:
                raise TraceError(f"reaches {cell} {instance}.{pin} instead of {describe(source)}")
            inverted ^= flip
            path.append((instance, flip))
            net = pins[inputs[0]][0]
        raise TraceError("no end after 1000 cells")


def describe(source):
    return source[1] if source[0] == "port" else f"{source[0]}.{source[1]}"


def trace_chain(level, chain, blocks, problems, prefix=""):
    # Returns the flop count, the lockup count, whether the chain inverts overall and the
    # counts of buffers and inverters between its elements
    flops = lockups = buffers = inverters = 0
    inverted = False
    source = ("port", chain["scan_in"])
    label = f"{prefix}chain {chain['index']}"

    def hop(net_of, element):
        nonlocal inverted, buffers, inverters
        try:
            flip, path = level.trace(net_of(), source)
            inverted ^= flip
            inverters += sum(1 for _, turned in path if turned)
            buffers += sum(1 for _, turned in path if not turned)
        except TraceError as error:
            problems.append(f"{label}: {element}: {error}")

    for element in chain["elements"]:
        if element[0] == "flop":
            name = element[1]
            hop(lambda: level.pin_net(name, "SI"), f"SI of {name}")
            if name in level.module.instances:
                flip = polarity(level.library, level.cell_of(name), "SI", "QN", {"SE": True})
                if flip is None:
                    problems.append(f"{label}: {name} ({level.cell_of(name)}) is not a scan flop with SI to QN")
                else:
                    inverted ^= flip
            flops += 1
            source = (name, "QN")
        elif element[0] == "lockup":
            name = element[1]
            hop(lambda: level.pin_net(name, "D"), f"D of {name}")
            if name in level.module.instances:
                flip = polarity(level.library, level.cell_of(name), "D", "Q")
                if flip is None:
                    problems.append(f"{label}: {name} ({level.cell_of(name)}) is not a latch from D to Q")
                else:
                    inverted ^= flip
            lockups += 1
            source = (name, "Q")
        else:
            _, name, index = element
            hop(lambda: level.pin_net(name, "scan_in", index), f"scan_in[{index}] of {name}")
            cell = level.cell_of(name) if name in level.module.instances else None
            if cell not in blocks:
                problems.append(f"{label}: {name} is of {cell}, which has no chain list")
            else:
                inner = blocks[cell].get(index)
                if inner is None:
                    problems.append(f"{label}: {cell} has no chain {index}")
                else:
                    flops += inner[0]
                    lockups += inner[1]
                    inverted ^= inner[2]
                    buffers += inner[3]
                    inverters += inner[4]
            source = (name, f"scan_out[{index}]")
    hop(lambda: chain["scan_out"], f"port {chain['scan_out']}")
    listed = sum(1 for element in chain["elements"] if element[0] == "flop")
    if listed != chain["length"]:
        problems.append(f"{label}: header gives {chain['length']} flops, list has {listed}")
    return flops - listed + chain["length"], lockups, inverted, buffers, inverters


def trace_level(level, chains, blocks, problems, prefix=""):
    results = {}
    for index, chain in sorted(chains.items()):
        results[index] = trace_chain(level, chain, blocks, problems, prefix)
    return results


# BENCH FILES
def write_includes(out, top, results, pattern_extra):
    chains = len(results)
    lengths = [results[index][0] for index in range(chains)]
    lockups = [results[index][1] for index in range(chains)]
    inverts = [int(results[index][2]) for index in range(chains)]
    longest = max(lengths)
    lines = [
        f"// Written by scripts/scan_bench.py from the chain list of {top.name}",
        f'localparam string LEVEL = "{top.name}";',
        f"localparam int CHAINS = {chains};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int LOCKUPS [CHAINS] = '{{{', '.join(map(str, lockups))}}};",
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};",
        f"localparam int LONGEST = {longest};",
        f"localparam int PATTERN_BITS = {longest + pattern_extra};",
    ]
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for name in top.order:
        direction = top.ports[name][0]
        if name == "scan_en":
            value = "1'b1"
        elif name in SCAN_PORTS:
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    dut = [f"// Written by scripts/scan_bench.py from the ports of {top.name}",
           f"{top.name} dut (", ",\n".join(connections), ");"]
    (out / "scan_dut.svh").write_text("\n".join(dut) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift bench's include files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist to read; a copy without physical cells goes to --out")
    parser.add_argument("--chains", required=True, help="chain list of the top module")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS", help="chain list of a partition in the netlists")
    parser.add_argument("--tie-through", action="append", default=[], metavar="MODULE=FILE", help="stub whose scan_out follows scan_in")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, for pin directions")
    parser.add_argument("--liberty", action="append", default=[], help="library for the functions of scan path cells")
    parser.add_argument("--pattern-extra", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = {}
    copies = []
    for path in args.netlist:
        target = out / Path(path).name
        text, removed = strip_netlist(path, target)
        modules.update(read_modules(text))
        copies.append(str(target))
        print(f"read {path}: {removed} physical cells left out of {target}")
    (out / "netlists.f").write_text("\n".join(copies) + "\n")

    outputs = {}
    for path in args.model:
        for name, names in model_outputs(path).items():
            outputs[name] = names
            outputs.setdefault(base_cell(name), names)
    for name, module in modules.items():
        outputs[name] = {port for port, (direction, _, _) in module.ports.items() if direction == "output"}
    for item in args.tie_through:
        name, path = item.split("=", 1)
        outputs.update({name: model_outputs(path)[name]})
    library = read_liberty(args.liberty)

    if args.top not in modules:
        raise SystemExit(f"no module {args.top} in the netlists")
    problems = []
    blocks = {}
    for item in args.tie_through:
        name = item.split("=", 1)[0]
        blocks[name] = {index: (0, 0, False, 0, 0) for index in range(8)}
    for item in args.block:
        name, path = item.split("=", 1)
        if name not in modules:
            raise SystemExit(f"no module {name} in the netlists")
        level = Level(modules[name], outputs, library)
        problems += [f"{name}: no model for {cell}" for cell in sorted(level.missing)]
        blocks[name] = trace_level(level, read_chains(path), {}, problems, f"{name} ")

    level = Level(modules[args.top], outputs, library)
    problems += [f"{args.top}: no model for {cell}" for cell in sorted(level.missing)]
    chains = read_chains(args.chains)
    if not chains or sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"{args.chains}: chains are not numbered from 0 without gaps")
    results = trace_level(level, chains, blocks, problems)
    write_includes(out, modules[args.top], results, args.pattern_extra)

    report = [f"chain {index}: {flops} flops, {lockups} lockup latches, {buffers} buffers, {inverters} inverters, "
              f"{'inverting' if inverted else 'not inverting'}"
              for index, (flops, lockups, inverted, buffers, inverters) in sorted(results.items())]
    report += [f"problem: {problem}" for problem in problems]
    (out / "trace.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:len(results)]))
    for problem in problems[:40]:
        print(f"ERROR trace: {problem}")
    if len(problems) > 40:
        print(f"ERROR trace: {len(problems) - 40} more problems in {out / 'trace.txt'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
