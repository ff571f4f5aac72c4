def test_sparse_regions_pass(run_check, case):
    status, output = run_check("region_density.py", case("regions/sparse.def"))
    assert status == 0, output
    assert "encoder lanes (north, east of the banks)" in output


def test_crowded_encoder_region_fails(run_check, case):
    status, output = run_check("region_density.py", case("regions/dense.def"))
    assert status != 0
    assert "FAIL" in output.splitlines()[1]
