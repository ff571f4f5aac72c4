import csv


def rebudget(run_check, case, tmp_path, flat="flat.tsv", alone="alone.tsv", sdc="budgets.sdc"):
    out = tmp_path / "rebudget.tsv"
    status, output = run_check("rebudget.py", "--flat", case(f"rebudget/{flat}"), "--alone", case(f"rebudget/{alone}"),
                               "--sdc", case(f"rebudget/{sdc}"), "--setup-margin", "40", "--hold-margin", "15",
                               "--out", str(out))
    rows = {}
    if status == 0:
        lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
        rows = {(row["kind"], row["name"]): row for row in csv.DictReader(lines, delimiter="\t")}
    return status, output, rows


def test_input_budget(run_check, case, tmp_path):
    status, output, rows = rebudget(run_check, case, tmp_path)
    assert status == 0, output
    row = rows[("port", "in_a")]
    # max: 500 - (180 - 60) at u_codec1 in_a[0]; min: 0 + (12 - 20) at u_codec1 in func_ff
    assert (row["measured_max_ps"], row["max_instance"], row["max_bit"]) == ("380.0", "u_codec1", "in_a[0]")
    assert (row["measured_min_ps"], row["min_instance"], row["min_scene"]) == ("-8.0", "u_codec1", "func_ff")
    assert (row["proposed_min_ps"], row["proposed_max_ps"]) == ("-23.0", "420.0")


def test_output_budget(run_check, case, tmp_path):
    status, output, rows = rebudget(run_check, case, tmp_path)
    assert status == 0, output
    row = rows[("port", "out_b")]
    # max: 600 - (130 - 90) at u_codec1; min: -20 + (30 - 40) at u_codec0 in func_ff
    assert (row["measured_max_ps"], row["max_instance"]) == ("560.0", "u_codec1")
    assert (row["measured_min_ps"], row["min_instance"], row["min_scene"]) == ("-30.0", "u_codec0", "func_ff")
    assert (row["proposed_min_ps"], row["proposed_max_ps"]) == ("-45.0", "600.0")
    assert rows[("group", "spine_outputs")]["measured_max_ps"] == "560.0"


def test_no_path_is_not_zero(run_check, case, tmp_path):
    status, output, rows = rebudget(run_check, case, tmp_path)
    assert status == 0, output
    row = rows[("port", "in_none")]
    assert (row["measured_min_ps"], row["measured_max_ps"], row["max_instance"]) == ("-", "-", "no path")
    assert rows[("group", "spine_inputs")]["measured_max_ps"] == "380.0"


def test_missing_port_fails(run_check, case, tmp_path):
    status, output, _ = rebudget(run_check, case, tmp_path, alone="alone_missing_port.tsv")
    assert status == 1
    assert "in_a[1]" in output


def test_unparsed_value_fails(run_check, case, tmp_path):
    status, output, _ = rebudget(run_check, case, tmp_path, alone="alone_bad_value.tsv")
    assert status == 1
    assert "'n/a'" in output


def test_path_in_one_run_only_fails(run_check, case, tmp_path):
    status, output, _ = rebudget(run_check, case, tmp_path, alone="alone_one_sided.tsv")
    assert status == 1
    assert "out_b" in output


def test_missing_column_fails(run_check, case, tmp_path):
    status, output, _ = rebudget(run_check, case, tmp_path, flat="flat_no_hold_ff.tsv")
    assert status == 1
    assert "hold_func_ff" in output


def test_unparsed_budget_line_fails(run_check, case, tmp_path):
    status, output, _ = rebudget(run_check, case, tmp_path, sdc="budgets_unparsed.sdc")
    assert status == 1
    assert "budgets_unparsed.sdc:12" in output
