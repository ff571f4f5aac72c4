def clocks(run_check, case, name):
    return run_check("check_port_clocks.py", "--report", case(name))


def test_skew_within_bar_passes(run_check, case):
    status, output = clocks(run_check, case, "clocks_good.tsv")
    assert status == 0, output
    assert "PASS u_codec1 egr_data: -25.0 ps" in output
    assert "INFO u_codec1 chan_tx0_data: no register on the top side" in output


def test_skew_over_bar_fails(run_check, case):
    status, output = clocks(run_check, case, "clocks_skewed.tsv")
    assert status != 0
    assert "FAIL u_codec1 egr_data: -242.0 ps" in output
    assert output.rstrip().endswith("VERDICT FAIL")


def test_late_capture_over_bar_fails(run_check, case):
    status, output = clocks(run_check, case, "clocks_late.tsv")
    assert status != 0
    assert "FAIL u_codec0 ing_data: +140.0 ps at func_ss (at most +130)" in output


def test_report_without_top_parasitics_fails(run_check, case):
    status, output = clocks(run_check, case, "clocks_no_top_spef.tsv")
    assert status != 0
    assert "FAIL top_parasitics: none" in output


def test_cut_report_fails(run_check, case):
    status, output = clocks(run_check, case, "clocks_cut.tsv")
    assert status != 0
    assert "FAIL report" in output


def test_missing_report_fails(run_check, case):
    status, output = clocks(run_check, case, "no_such.tsv")
    assert status != 0
    assert "FAIL report" in output
