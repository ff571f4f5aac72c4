import os
import subprocess
import sys

from conftest import ROOT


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
                             "--names", os.path.join(ROOT, "tools", "own_names.txt")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_project_passes():
    status, output = check(ROOT)
    assert status == 0, output
    assert output.rstrip().endswith("VERDICT PASS")


def test_own_option_in_a_stage_script_fails(tmp_path):
    root = make_tree(tmp_path, {"flow/top/cts.tcl": "estimate_parasitics -placement\nrepair_design -case_ports\n",
                                "tools/hooks.tcl": "repair_design -case_ports\n"})
    status, output = check(root)
    assert status != 0
    assert "FAIL flow/top/cts.tcl:2: -case_ports" in output
    assert "tools/hooks.tcl" not in output


def test_tool_name_in_a_document_fails(tmp_path):
    root = make_tree(tmp_path, {"doc/notes.rst": "The netlist comes from GateSyn.\n"})
    status, output = check(root)
    assert status != 0
    assert "FAIL doc/notes.rst:1: GateSyn" in output


def test_own_command_in_a_document_fails(tmp_path):
    root = make_tree(tmp_path, {"doc/notes.rst": "The routed stage ends with check_wiring.\n",
                                "flow/stage.tcl": "repair_design\n"})
    status, output = check(root)
    assert status != 0
    assert "FAIL doc/notes.rst:1: check_wiring" in output
    assert "flow/stage.tcl" not in output
