#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_bench  # noqa: E402

CUT_CHAIN = 3
LONG_CHAIN = 5
INVERTED_CHAIN = 6


def instance_span(text, name):
    # Start and end offsets of one instance statement, found by its written name
    written = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name + " "
    match = re.search(r"^\s*\S+\s+" + re.escape(written) + r"\s*\(", text, re.M)
    if match is None:
        raise SystemExit(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()]*)\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise SystemExit(f"no pin {pin} on {name}")
    return text[:start] + changed + text[end:]


def add_wire(text, net):
    position = re.search(r"^\s*wire\s", text, re.M).start()
    return text[:position] + f" wire {net};\n" + text[position:]


def add_instance(text, line):
    position = text.rindex("endmodule")
    return text[:position] + line + "\n" + text[position:]


def scan_mutants(args):
    text, _ = scan_bench.strip_netlist(args.netlist, None)
    module = scan_bench.read_modules(text)[args.top]
    chains = scan_bench.read_chains(args.chains)
    faults = []

    # CUT CHAIN
    flops = [element[1] for element in chains[CUT_CHAIN]["elements"] if element[0] == "flop"]
    victim = flops[len(flops) // 2]
    text = reconnect(text, victim, "SI", "1'b0")
    faults.append(f"chain {CUT_CHAIN}: SI of {victim} tied to 1'b0")

    # EXTRA INVERTER
    flops = [element[1] for element in chains[INVERTED_CHAIN]["elements"] if element[0] == "flop"]
    victim = flops[len(flops) // 2]
    net = module.instances[victim][1]["SI"][0]
    written = net + " " if net.startswith("\\") else net
    text = add_wire(text, "scan_selftest_inverted")
    text = reconnect(text, victim, "SI", "scan_selftest_inverted")
    text = add_instance(text, f" {args.inverter} scan_selftest_inverter (.A({written}),\n    .Y(scan_selftest_inverted));")
    faults.append(f"chain {INVERTED_CHAIN}: {args.inverter} inserted before SI of {victim}")

    # WRONG LENGTH IN THE CHAIN LIST
    lines = Path(args.chains).read_text().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["chain", str(LONG_CHAIN)]:
            words[4] = str(int(words[4]) + 1)
            lines[index] = " ".join(words)
    faults.append(f"chain {LONG_CHAIN}: chain list gives one flop more than it lists")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / Path(args.netlist).name).write_text(text)
    (out / "scan_chains.txt").write_text("\n".join(lines) + "\n")
    (out / "faults.txt").write_text("\n".join(faults) + "\n")
    print("\n".join(faults))


def open_input(args):
    text, _ = scan_bench.strip_netlist(args.netlist, None)
    module = scan_bench.read_modules(text)[args.top]
    outputs = {}
    for path in args.model:
        for name, names in scan_bench.model_outputs(path).items():
            outputs[name] = names
            outputs.setdefault(scan_bench.base_cell(name), names)
    library = scan_bench.read_liberty(args.liberty)
    level = scan_bench.Level(module, outputs, library)

    # DRIVING FLOP OF THE PORT
    net = args.port
    for _ in range(100):
        driver = level.drivers.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            raise SystemExit(f"{args.port} is not driven by a flop through buffers")
        instance, pin = driver
        cell, pins = module.instances[instance]
        if "D" in pins and pin in ("Q", "QN"):
            break
        inputs = [name for name, bits in pins.items() if len(bits) == 1 and name != pin]
        if len(inputs) != 1 or scan_bench.polarity(library, cell, inputs[0], pin) is None:
            raise SystemExit(f"{args.port} reaches {cell} {instance} before a flop")
        net = pins[inputs[0]][0]
    else:
        raise SystemExit(f"no flop found behind {args.port}")

    text = add_wire(text, "xcheck_selftest_open")
    text = reconnect(text, instance, "D", "xcheck_selftest_open")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / Path(args.netlist).name).write_text(text)
    fault = f"{args.port}: D of {instance} ({cell}) left undriven"
    (out / "faults.txt").write_text(fault + "\n")
    print(fault)


def main():
    parser = argparse.ArgumentParser(description="Write netlist copies with known faults for the checks' own tests")
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("scan", help="cut one chain, invert another and lengthen a third in the chain list")
    scan.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    reset = commands.add_parser("open-input", help="leave the D input of the flop behind an output port undriven")
    reset.add_argument("--port", required=True)
    reset.add_argument("--model", action="append", default=[])
    reset.add_argument("--liberty", action="append", default=[])
    for command in (scan, reset):
        command.add_argument("--top", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--out", required=True)
    scan.add_argument("--chains", required=True)
    args = parser.parse_args()
    if args.command == "scan":
        scan_mutants(args)
    else:
        open_input(args)


if __name__ == "__main__":
    main()
