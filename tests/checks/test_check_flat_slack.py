def test_met_passes(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check("check_flat_slack.py", "--summary", case("flat_slack/met.tsv"), "--pending", str(pending))
    assert status == 0, output


def test_negative_slack_fails(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check("check_flat_slack.py", "--summary", case("flat_slack/failing.tsv"), "--pending", str(pending))
    assert status != 0
    assert "FAIL    func_ss flat WNS -38.7 ps" in output


def test_listed_miss_passes_and_stale_row_fails(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("flat_slack   host ports\n")
    status, output = run_check("check_flat_slack.py", "--summary", case("flat_slack/failing.tsv"), "--pending", str(pending))
    assert status == 0, output
    status, output = run_check("check_flat_slack.py", "--summary", case("flat_slack/met.tsv"), "--pending", str(pending))
    assert status != 0
    assert "remove the row" in output


def test_missing_summary_fails(run_check, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check("check_flat_slack.py", "--summary", str(tmp_path / "none.tsv"), "--pending", str(pending))
    assert status != 0
