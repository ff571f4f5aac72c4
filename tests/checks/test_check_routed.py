import shutil


def test_clean_run_passes(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", case("routed/good"), "--pending", str(pending))
    assert status == 0, output
    assert "ok      router violations 0 after detailed routing" in output
    assert "ok      the ECO stage changed nothing and routed nothing" in output


def test_violations_and_negative_slack_fail(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", case("routed/bad"), "--pending", str(pending))
    assert status != 0
    assert "FAIL    router violations 3 after detailed routing" in output
    assert "FAIL    router violations 2 after the ECO stage's route" in output
    assert "FAIL    func_ss extracted WNS +19.5 ps, hold -1.5 ps" in output
    assert "FAIL    func_ff extracted WNS -4.2 ps" in output


def test_pending_items_are_listed_not_failed(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("esc_codec:routing   three markers\nesc_codec:slack     hold\n")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", case("routed/bad"), "--pending", str(pending))
    assert status == 0, output
    assert "pending router violations 3" in output
    assert "pending router violations 2 after the ECO stage's route" in output


def test_missing_report_fails(run_check, case, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", str(tmp_path), "--pending", str(pending))
    assert status != 0
    assert "FAIL" in output


def eco_case(case, tmp_path, eco_report):
    reports = tmp_path / "reports"
    shutil.copytree(case("routed/good"), reports)
    if eco_report is None:
        (reports / "13_eco.rpt").unlink()
    else:
        (reports / "13_eco.rpt").write_text(eco_report)
    pending = tmp_path / "pending"
    pending.write_text("")
    return str(reports), str(pending)


def test_clean_eco_route_passes(run_check, case, tmp_path):
    reports, pending = eco_case(case, tmp_path, "eco: round 1, cells added 40, resized 2, removed 0\n"
                                "router violations 4\nrouter violations 0\n")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", reports, "--pending", pending)
    assert status == 0, output
    assert "ok      router violations 0 after the ECO stage's route" in output


def test_missing_eco_report_fails(run_check, case, tmp_path):
    reports, pending = eco_case(case, tmp_path, None)
    status, output = run_check("check_routed.py", "esc_codec", "--reports", reports, "--pending", pending)
    assert status != 0
    assert "FAIL" in output and "13_eco.rpt" in output


def test_eco_report_without_verdict_fails(run_check, case, tmp_path):
    reports, pending = eco_case(case, tmp_path, "eco: before setup 15.3 ps at SS (target 0.0)\n")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", reports, "--pending", pending)
    assert status != 0
    assert "has neither a 'router violations' line nor the ECO's no-change line" in output


def update_case(case, tmp_path, update_report):
    reports = tmp_path / "reports"
    shutil.copytree(case("routed/good"), reports)
    (reports / "12_detail_route.rpt").unlink()
    (reports / "12_update.rpt").write_text(update_report)
    pending = tmp_path / "pending"
    pending.write_text("")
    return str(reports), str(pending)


def test_clean_update_passes(run_check, case, tmp_path):
    reports, pending = update_case(case, tmp_path, "router violations 0\nupdate: cells added 92, removed 0\n")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", reports, "--pending", pending)
    assert status == 0, output
    assert "ok      router violations 0 after the netlist update's route" in output


def test_update_without_change_passes(run_check, case, tmp_path):
    reports, pending = update_case(case, tmp_path, "update: no netlist change\n")
    status, output = run_check("check_routed.py", "chiffchaff_esc", "--reports", reports, "--pending", pending)
    assert status == 0, output
    assert "ok      the level took no new netlist and kept its routed base" in output


def test_update_violations_fail(run_check, case, tmp_path):
    reports, pending = update_case(case, tmp_path, "router violations 5\n")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", reports, "--pending", pending)
    assert status != 0
    assert "FAIL    router violations 5 after the netlist update's route" in output


def test_update_report_without_verdict_fails(run_check, case, tmp_path):
    reports, pending = update_case(case, tmp_path, "update: cells added 92\n")
    status, output = run_check("check_routed.py", "esc_codec", "--reports", reports, "--pending", pending)
    assert status != 0
    assert "has neither a 'router violations' line nor the update's no-change line" in output
