import os
import subprocess
import sys

from conftest import ROOT

NAMES = os.path.join(ROOT, "tools", "own_names.txt")


def listed():
    """The first tool, option and command of the list, so that this file names none itself."""
    tools, words = [], []
    section = None
    with open(NAMES) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("#"):
                section = line
            elif line:
                (tools if section == "# TOOLS" else words).append(line)
    option = next(word for word in words if word.startswith("-"))
    command = next(word for word in words if not word.startswith("-"))
    return tools[0], option, command


def make_tree(tmp_path, files):
    for name, text in files.items():
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    subprocess.run(["git", "init", "-q"], cwd=tmp_path, check=True)
    subprocess.run(["git", "add", "."], cwd=tmp_path, check=True)
    return str(tmp_path)


def check(root):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_portable.py"), "--root", root,
                             "--names", NAMES], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_project_passes():
    status, output = check(ROOT)
    assert status == 0, output
    assert output.rstrip().endswith("VERDICT PASS")


def test_own_option_in_a_stage_script_fails(tmp_path):
    _, option, _ = listed()
    root = make_tree(tmp_path, {"flow/top/cts.tcl": f"estimate_parasitics -placement\nrepair_design {option}\n",
                                "tools/hooks.tcl": f"repair_design {option}\n"})
    status, output = check(root)
    assert status != 0
    assert f"FAIL flow/top/cts.tcl:2: {option}" in output
    assert "tools/hooks.tcl" not in output


def test_tool_name_in_a_document_fails(tmp_path):
    tool, _, _ = listed()
    name = tool.capitalize()
    root = make_tree(tmp_path, {"doc/notes.rst": f"The netlist comes from {name}.\n"})
    status, output = check(root)
    assert status != 0
    assert f"FAIL doc/notes.rst:1: {name}" in output


def test_own_command_in_a_document_fails(tmp_path):
    _, _, command = listed()
    root = make_tree(tmp_path, {"doc/notes.rst": f"The routed stage ends with {command}.\n",
                                "flow/stage.tcl": "repair_design\n"})
    status, output = check(root)
    assert status != 0
    assert f"FAIL doc/notes.rst:1: {command}" in output
    assert "flow/stage.tcl" not in output
