#!/usr/bin/env python3
"""Functional ECO of a routed partition's netlist.

The released netlist is kept, and only the registers named on the command line take on the
logic of a new synthesis: each one's fan-in cone is copied from the synthesized netlist up to
register outputs, ports and macro outputs, which are joined to the same registers and ports of
the released netlist. Registers that are new get the scan twin of their synthesized flop, the
clock and scan enable of a register that they are stitched after, and its place in its chain.
Cells of the released netlist that no longer drive anything are then removed.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$")


def liberty_outputs(files):
    """Output pins of every cell in the Liberty files."""
    outputs = {}
    for path in files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = outputs.setdefault(name, set())
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*([^}]*?)direction\s*:\s*\"?(\w+)", body, re.S):
                if pin.group(3) == "output":
                    pins.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*\"?(\w+)", body, re.S):
                if bus.group(2) == "output":
                    pins.add(bus.group(1))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.text = Path(path).read_text()
        self.outputs = outputs
        header_end = self.text.find(");") + 2
        self.header = self.text[:header_end]
        body = self.text[header_end:]
        self.declarations = []
        self.cells = {}
        self.order = []
        for line in body.splitlines():
            stripped = line.strip()
            if stripped.startswith(("input ", "output ", "wire ", "inout ")):
                self.declarations.append(line)
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.cells[name] = [master, dict(PIN.findall(pins))]
            self.order.append(name)
        self.assigns = re.findall(r"^\s*assign\s+.*?;", body, re.M)
        self.ports = set()
        for line in self.declarations:
            stripped = line.strip()
            if stripped.startswith(("input ", "output ", "inout ")):
                name = stripped.rstrip(";").split()[-1]
                self.ports.add(name)
        self.index()

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        return pin in self.outputs.get(master, ()) or base in self.outputs.get(master, ())

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, value in pins.items():
                for net in nets_of(value):
                    if self.is_output(master, pin):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith(("DFF", "SDF", "ICG", "DLL", "DHL"))

    def is_macro(self, name):
        return self.cells[name][0].startswith("fakeram")

    def cone(self, net):
        """Combinational cells behind a net, up to registers, macros and ports."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            if self.is_register(name) or self.is_macro(name) or name in found:
                continue
            found.append(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if input_net and not self.is_output(master, pin):
                    stack.append(input_net)
        return found

    def write(self, path, new_wires):
        lines = [self.header, ""]
        lines.extend(self.declarations)
        lines.extend(f" wire {wire};" for wire in new_wires)
        lines.append("")
        for name in self.order:
            master, pins = self.cells[name]
            connections = ",\n    ".join(f".{pin}({connection(value)})" for pin, value in pins.items())
            label = name + " " if name.startswith("\\") else name
            lines.append(f" {master} {label} ({connections});")
        lines.extend(self.assigns)
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


def nets_of(value):
    """Nets of one pin connection; a bus pin may take a concatenation."""
    value = value.strip()
    if value.startswith("{"):
        return [net.strip() for net in value.strip("{}").split(",") if net.strip()]
    return [value] if value else []


def connection(value):
    """A pin's connection as Verilog text: an escaped name ends in a space."""
    def word(net):
        return net + " " if net.startswith("\\") else net
    if value.strip().startswith("{"):
        return "{" + ", ".join(word(net) for net in nets_of(value)) + "}"
    return word(value.strip())


def escaped(name):
    return name if name.startswith("\\") else "\\" + name


def chains(path):
    """Chains as lists of register names, with their header lines."""
    result = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            result.append([line, []])
        elif line.strip():
            result[-1][1].append(line.strip())
    return result


def chain_name(register):
    """The chain list's form of a register name: brackets escaped, no leading backslash."""
    return register.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="routed netlist of the released layout")
    parser.add_argument("--synthesized", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--chains", required=True, help="scan chain list of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers whose input logic changed or that are new")
    parser.add_argument("--after", action="append", default=[],
                        help="NEW=PLACE: stitch the new register NEW after register PLACE in its chain")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    released = Netlist(args.released, outputs)
    synthesized = Netlist(args.synthesized, outputs)
    new_wires = []
    stitch = dict(item.split("=", 1) for item in args.after)
    stitch = {escaped(key): escaped(value) for key, value in stitch.items()}
    targets = [escaped(name) for name in args.registers]

    # REGISTERS
    for register in targets:
        if register not in synthesized.cells:
            sys.exit(f"eco: {register} is not in the synthesized netlist")
        if register in released.cells:
            continue
        if register not in stitch:
            sys.exit(f"eco: new register {register} needs --after")
        master = synthesized.cells[register][0]
        twin = SCAN_TWIN.match(master)
        if not twin:
            sys.exit(f"eco: {register} is a {master}, which has no scan twin")
        neighbour = stitch[register]
        neighbour_pins = released.cells[neighbour][1]
        output = f"{args.prefix}{register.lstrip(chr(92))}_QN".replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
        released.cells[register] = [f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}",
                                    {"CLK": neighbour_pins["CLK"], "QN": output, "D": "", "SE": neighbour_pins["SE"], "SI": ""}]
        released.order.append(register)
        new_wires.append(output)
    released.index()

    # CONES
    # Each leaf of a copied cone is the same register's output, or the same port, in the
    # released netlist.
    copied = {}
    renamed = {}

    def released_net(net):
        if net in renamed:
            return renamed[net]
        if net in synthesized.ports or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return net
        base = net.split("[")[0]
        if base in synthesized.ports:
            return net
        name, pin = synthesized.driver[net]
        if name in copied:
            mapped = f"{args.prefix}{net.lstrip(chr(92))}".replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
            renamed[net] = mapped
            new_wires.append(mapped)
            return mapped
        if name not in released.cells:
            sys.exit(f"eco: leaf {name} of a copied cone is not in the released netlist")
        if released.cells[name][0].startswith("fakeram") != synthesized.cells[name][0].startswith("fakeram"):
            sys.exit(f"eco: leaf {name} differs in kind")
        pins = released.cells[name][1]
        if not pins.get(pin):
            pins[pin] = f"{args.prefix}{name.lstrip(chr(92))}_{pin}".replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
            new_wires.append(pins[pin])
        renamed[net] = pins[pin]
        return pins[pin]

    cone_cells = []
    for register in targets:
        for name in synthesized.cone(synthesized.cells[register][1]["D"]):
            if name not in copied:
                copied[name] = escaped(args.prefix + name.lstrip("\\"))
                cone_cells.append(name)
    for name in cone_cells:
        master, pins = synthesized.cells[name]
        new_pins = {pin: released_net(net) if net else "" for pin, net in pins.items()}
        released.cells[copied[name]] = [master, new_pins]
        released.order.append(copied[name])
    old_inputs = {}
    for register in targets:
        old_inputs[register] = released.cells[register][1]["D"]
        released.cells[register][1]["D"] = released_net(synthesized.cells[register][1]["D"])

    # SCAN CHAINS
    chain_list = chains(args.chains)
    released.index()
    for register, neighbour in stitch.items():
        for header, members in chain_list:
            if chain_name(neighbour) in members:
                position = members.index(chain_name(neighbour))
                neighbour_output = released.cells[neighbour][1]["QN"]
                if position + 1 < len(members):
                    following = escaped(members[position + 1].replace("\\[", "[").replace("\\]", "]"))
                    held = released.cells[following][1]["SI"]
                    released.cells[following][1]["SI"] = released.cells[register][1]["QN"]
                else:
                    sys.exit("eco: stitching after the last register of a chain is not handled")
                released.cells[register][1]["SI"] = held
                members.insert(position + 1, chain_name(register))
                break
        else:
            sys.exit(f"eco: {neighbour} is in no chain")
    with open(args.chains_out, "w") as handle:
        for header, members in chain_list:
            words = header.split()
            words[-1] = str(len(members))
            handle.write(" ".join(words) + "\n")
            for member in members:
                handle.write(f"  {member}\n")

    # DEAD CELLS
    # Cells whose outputs drive nothing, such as the old logic in front of a changed register.
    removed = []
    while True:
        released.index()
        dead = []
        for name in released.order:
            if name not in released.cells or released.is_register(name) or released.is_macro(name):
                continue
            master, pins = released.cells[name]
            outputs_here = [net for pin, value in pins.items() if released.is_output(master, pin) for net in nets_of(value)]
            if not outputs_here:
                continue
            if any(net in released.loads or net in released.ports or net.split("[")[0] in released.ports
                   for net in outputs_here):
                continue
            dead.append(name)
        if not dead:
            break
        for name in dead:
            del released.cells[name]
            removed.append(name)
        released.order = [name for name in released.order if name in released.cells]

    released.write(args.out, sorted(set(new_wires)))
    print(f"eco netlist: {len(cone_cells)} cells copied from the synthesized netlist, "
          f"{sum(1 for r in targets if r in stitch)} registers added, {len(removed)} dead cells removed")
    for register in targets:
        print(f"  {register.lstrip(chr(92))}: D was {old_inputs[register] or '(new)'}, now {released.cells[register][1]['D']}")
    for name in removed:
        print(f"  removed {name}")


if __name__ == "__main__":
    main()
