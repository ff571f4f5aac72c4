def utilization(run_check, case, floorplan, final, settings="settings_45.tcl"):
    return run_check("check_utilization.py", "--floorplan", case(floorplan), "--final", case(final),
                     "--settings", case(settings), "--lef", case("cells.lef"))


def test_on_target_passes(run_check, case):
    status, output = utilization(run_check, case, "floorplan_45.def", "final_50.def")
    assert status == 0, output
    assert "PASS floorplan utilization 45.0%" in output
    assert "PASS final utilization 50.0%" in output
    assert output.rstrip().endswith("VERDICT PASS")


def test_fillers_are_not_counted(run_check, case):
    status, output = utilization(run_check, case, "floorplan_45.def", "final_50.def")
    assert "31 cells and macros" in output


def test_dense_final_fails(run_check, case):
    status, output = utilization(run_check, case, "floorplan_45.def", "final_62.def")
    assert status != 0
    assert "FAIL final utilization 62.0%" in output
    assert output.rstrip().endswith("VERDICT FAIL")


def test_floorplan_off_target_fails(run_check, case):
    status, output = utilization(run_check, case, "floorplan_30.def", "final_50.def")
    assert status != 0
    assert "FAIL floorplan utilization 33.0%" in output


def test_missing_layout_fails(run_check, case):
    status, output = utilization(run_check, case, "floorplan_45.def", "no_such.def")
    assert status != 0
    assert "FAIL final" in output


def test_missing_target_fails(run_check, case):
    status, output = utilization(run_check, case, "floorplan_45.def", "final_50.def", settings="cells.lef")
    assert status != 0
    assert "no target_utilization" in output


def test_required_figure_is_reported(run_check, case):
    status, output = utilization(run_check, case, "floorplan_45.def", "final_50.def")
    assert "against the required starting figure of 66%" in output
