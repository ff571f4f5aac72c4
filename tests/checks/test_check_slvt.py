def test_share_under_limit_passes(run_check, case):
    status, output = run_check("check_slvt.py", f"esc_codec={case('slvt_22.def')}")
    assert status == 0, output
    assert "PASS esc_codec: SLVT 2 of 9 cells, 22.2%" in output


def test_fillers_and_taps_are_not_counted(run_check, case):
    status, output = run_check("check_slvt.py", f"esc_codec={case('slvt_22.def')}")
    assert "of 9 cells" in output


def test_share_over_limit_fails(run_check, case):
    status, output = run_check("check_slvt.py", f"esc_codec={case('slvt_22.def')}",
                               f"chiffchaff_esc={case('slvt_33.def')}")
    assert status != 0
    assert "FAIL chiffchaff_esc: SLVT 3 of 9 cells, 33.3%" in output
    assert output.rstrip().endswith("VERDICT FAIL")


def test_missing_layout_fails(run_check, case):
    status, output = run_check("check_slvt.py", f"esc_codec={case('no_such.def')}")
    assert status != 0
    assert "FAIL esc_codec" in output
