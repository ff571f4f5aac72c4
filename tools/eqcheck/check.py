#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path
from string import Template

TOOLS = Path(__file__).resolve().parent
ROOT = TOOLS.parent.parent

# Scan is stitched by the layout, so these outputs are compared in neither design.
SCAN_OUTPUTS = ["scan_out"]

# Findings of the reference that change what a pass means
NOTED_FINDINGS = {"x", "z", "undriven", "latch", "full_case", "parallel_case", "init", "async"}


def fail(message):
    print(f"eqcheck driver: {message}", file=sys.stderr)
    sys.exit(5)


def libraries():
    script = (
        f"source {ROOT / 'flow' / 'platform.tcl'}\n"
        "puts [concat [cell_libs SS $design_vts] [cell_libs SS $named_vts] $sram_libs]\n"
    )
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True)
    if result.returncode != 0:
        fail(f"platform libraries not read: {result.stderr.strip()}")
    files = result.stdout.split()
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail(f"missing libraries: {' '.join(missing)}")
    return files


def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        fail(f"module {top} not found in the netlist")
    end = text.find("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        fail(f"the netlist's {top} lacks one of the ports {' '.join(ports)}")
    body = text[header.end():end]
    for port in ports:
        declaration = r"\boutput\b(\s*(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
        body, count = re.subn(declaration, r"wire\g<1>%s;" % port, body, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist's {top}")
    opening = text[:header.start()] + f"module {top}(" + ", ".join(kept) + ");"
    return opening + body + text[end:]


def tie_box_inputs(text, boxes, ports):
    """Ties the named input pins of every black-box instance to 0, as the RTL leaves them."""
    tied = 0
    for box in boxes:
        for instance in re.finditer(r"^[ \t]*\\?%s[ \t]+\S+[ \t]*\(" % re.escape(box), text, re.M):
            end = text.find(");", instance.end())
            body = text[instance.end():end]
            for port in ports:
                start = body.find(".%s(" % port)
                if start < 0:
                    continue
                depth, index = 0, start + len(port) + 1
                while True:
                    depth += {"(": 1, ")": -1}.get(body[index], 0)
                    if depth == 0:
                        break
                    index += 1
                connection = body[start + len(port) + 2:index].strip()
                width = connection.count(",") + 1 if connection.startswith("{") else 1
                body = body[:start] + ".%s(%d'b0" % (port, width) + body[index:]
                tied += 1
            text = text[:instance.end()] + body + text[end:]
    return text, tied


def remove_empty_instances(text):
    # Tap, fill and decap cells have no signal pins and no function.
    return re.subn(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+\\?\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[], help="timing view of a black box")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--template", help="job template, by default the level's own")
    parser.add_argument("--tie-box-input", action="append", default=[],
                        help="black-box input that the layout rewires and the RTL ties to 0")
    args = parser.parse_args()

    # WORK FOLDER
    # The checker refuses paths through symbolic links and inputs in its own folder,
    # so it runs in the resolved output folder with every input copied one level below.
    out = Path(args.out).resolve()
    inputs = out / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for name in ["job.yaml", "report.json", "eqcheck.log", "summary.txt"]:
        (out / name).unlink(missing_ok=True)
    for work in out.glob("eqcheck.work.*"):
        shutil.rmtree(work)

    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {args.netlist}")
    sources = [Path(name).resolve() for name in args.sources]
    for source in sources:
        if not source.is_file():
            fail(f"no source {source}")
    library_files = libraries()
    box_libraries = [str(Path(name).resolve()) for name in args.lib]
    for name in box_libraries:
        if not Path(name).is_file():
            fail(f"no library {name}")

    # REFERENCE
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads)]
    for name in library_files:
        command += ["--lib", name]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += ["-o", "in/ref.v", "--findings", "in/ref.findings"]
    command += [str(source) for source in sources]
    with open(out / "ref.log", "w") as log:
        if subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"reference not written, see {out / 'ref.log'}")
    findings = [line.split(None, 1) for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()]
    if any(kind == "stop" for kind, *_ in findings):
        fail("the reference stopped, see in/ref.findings")
    noted = [" ".join(finding) for finding in findings if finding[0] in NOTED_FINDINGS]

    # NETLIST WITHOUT SCAN OUTPUTS
    text, empty_instances = remove_empty_instances(netlist.read_text())
    # The scan stitcher feeds each partition's scan inputs from the top's chains, where the RTL
    # ties them to 0. With scan_en held at 0 they reach no register, and the shift tests check
    # the chains, so the copy that is compared ties them back.
    tied = 0
    if args.tie_box_input:
        text, tied = tie_box_inputs(text, args.blackbox, args.tie_box_input)
        if tied == 0:
            fail(f"no black-box pin {' '.join(args.tie_box_input)} found in the netlist")
    (inputs / "net.v").write_text(remove_outputs(text, args.top, SCAN_OUTPUTS))

    # HINTS
    hints = []
    if args.hints:
        hint_folder = Path(args.hints).resolve()
        if not hint_folder.is_dir():
            fail(f"no hints folder {args.hints}")
        shutil.copytree(hint_folder, inputs / "stages")
        hints = ["in/stages"]

    # JOB
    template = Template(Path(args.template or TOOLS / f"{args.top}.yaml").read_text())
    job = template.substitute(
        top=args.top,
        libraries=quoted(library_files + box_libraries),
        hints=quoted(hints),
        threads=args.threads,
        wall=args.wall,
    )
    (out / "job.yaml").write_text(job)

    # PROOF
    start = time.monotonic()
    with open(out / "run.log", "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out, stdout=log,
                              stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    # SUMMARY
    lines = [f"netlist: {netlist}", f"exit: {code}", f"wall: {seconds:.0f} s"]
    if empty_instances:
        lines.append(f"instances without pins left out: {empty_instances}")
    if tied:
        lines.append(f"black-box inputs tied to 0 as in the RTL: {tied} ({' '.join(args.tie_box_input)})")
    report_file = out / "report.json"
    if report_file.is_file():
        report = json.loads(report_file.read_text())
        lines.append(f"verdict: {report.get('verdict')}")
        lines.append(f"claim: {report.get('claim')}")
        comparison = report.get("comparison", {})
        lines.append(f"compare points: {comparison.get('compare_points_compared')} of "
                     f"{comparison.get('compare_points_comparable')}")
        for design in report.get("designs", []):
            points = design.get("compare_points", {})
            lines.append(f"{design.get('role')}: open {points.get('open')}, agreed open {points.get('agreed_open')}")
        for reason in report.get("reasons", []):
            lines.append(f"reason: {reason.get('code')}: {reason.get('detail')}")
        for difference in comparison.get("differences", []):
            lines.append(f"difference: {difference.get('golden')} against {difference.get('candidate')}"
                         f" after {difference.get('frames')} frames")
    else:
        lines.append("verdict: none, no report written")
        code = code or 5
    for finding in noted:
        lines.append(f"reference finding: {finding}")
    lines.append("PASS" if code == 0 else "FAIL")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(code)


if __name__ == "__main__":
    main()
