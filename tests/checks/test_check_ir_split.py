def split(run_check, case, partition, top):
    return run_check("check_ir_split.py", "--partition", case(partition), "--top", case(top))


def test_within_shares_passes(run_check, case):
    status, output = split(run_check, case, "ir_codec_good.json", "ir_top_good.json")
    assert status == 0, output
    assert "PASS VSS total: 0.610% + 2.200% = 2.810%" in output


def test_partition_over_share_fails(run_check, case):
    status, output = split(run_check, case, "ir_codec_over.json", "ir_top_good.json")
    assert status != 0
    assert "FAIL esc_codec VSS: 0.940%" in output
    assert "FAIL VSS total" in output


def test_missing_rail_fails(run_check, case):
    status, output = split(run_check, case, "ir_codec_good.json", "ir_top_no_vss.json")
    assert status != 0
    assert "FAIL VSS: no figure from chiffchaff_esc" in output


def test_check_without_figures_fails(run_check, case):
    status, output = split(run_check, case, "ir_codec_good.json", "ir_top_not_run.json")
    assert status != 0
    assert "gives no drop per rail" in output


def test_missing_report_fails(run_check, case):
    status, output = split(run_check, case, "ir_codec_good.json", "no_such.json")
    assert status != 0
    assert "FAIL chiffchaff_esc" in output


def test_reports_swapped_fail(run_check, case):
    status, output = split(run_check, case, "ir_top_good.json", "ir_codec_good.json")
    assert status != 0
    assert "is the report of" in output


def test_grade_reports_pass_with_their_suffix(run_check, case):
    status, output = run_check("check_ir_split.py", "--partition", case("ir_codec_good_1200.json"),
                               "--top", case("ir_top_good_1200.json"), "--suffix", "_1200")
    assert status == 0, output
    assert "PASS VSS total" in output


def test_grade_reports_fail_without_suffix(run_check, case):
    status, output = split(run_check, case, "ir_codec_good_1200.json", "ir_top_good_1200.json")
    assert status != 0
    assert "is the report of 'esc_codec_1200', not of 'esc_codec'" in output


def test_other_grade_reports_fail_with_suffix(run_check, case):
    status, output = run_check("check_ir_split.py", "--partition", case("ir_codec_good.json"),
                               "--top", case("ir_top_good.json"), "--suffix", "_1200")
    assert status != 0
    assert "is the report of 'esc_codec', not of 'esc_codec_1200'" in output
