def run(run_check, case, violations):
    return run_check("drc_in_macros.py", "--violations", case("drc_in_macros/" + violations),
                     "--top", case("drc_in_macros/top.def"), "--partition", case("drc_in_macros/partition.def"),
                     "--rule", "M4.W.3")


def test_markers_inside_both_placements_pass(run_check, case):
    status, output = run(run_check, case, "violations_good.txt")
    assert status == 0, output
    assert "2 markers inside the 2 SRAMs, 0 outside" in output


def test_marker_outside_fails(run_check, case):
    status, output = run(run_check, case, "violations_bad.txt")
    assert status != 0
    assert "outside an SRAM: M4.W.3 300.00" in output
