def test_clean_run_passes(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", case("routed/good"), "--pending", str(pending))
    assert status == 0, output
    assert "ok      router violations 0" in output


def test_violations_and_negative_slack_fail(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", case("routed/bad"), "--pending", str(pending))
    assert status != 0
    assert "FAIL    router violations 3" in output
    assert "FAIL    func_ss extracted WNS +19.5 ps, hold -1.5 ps" in output
    assert "FAIL    func_ff extracted WNS -4.2 ps" in output


def test_pending_items_are_listed_not_failed(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("esc_codec:routing   three markers\nesc_codec:slack     hold\n")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", case("routed/bad"), "--pending", str(pending))
    assert status == 0, output
    assert "pending router violations 3" in output


def test_missing_report_fails(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", str(tmp_path), "--pending", str(pending))
    assert status != 0
    assert "FAIL" in output
