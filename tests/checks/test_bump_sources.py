import shutil


def bumps(run_check, case, tmp_path, def_name, toml_name="config.toml", *extra):
    toml = tmp_path / "config.toml"
    shutil.copy(case(f"bumps/{toml_name}"), toml)
    status, output = run_check("bump_sources.py", "--def", case(f"bumps/{def_name}"), "--lef", case("bumps/blk.lef"),
                               "--master", "blk", "--toml", str(toml), *extra)
    return status, output, toml


def test_sources_written_and_checked(run_check, case, tmp_path):
    status, output, toml = bumps(run_check, case, tmp_path, "grid.def")
    assert status == 0, output
    assert "16 bumps, 24 VDD and 24 VSS source points" in output
    text = toml.read_text()
    assert '["M9", 13.000, 14.667],' in text
    assert text.count("[power]") == 1
    status, output = run_check("bump_sources.py", "--def", case("bumps/grid.def"), "--lef", case("bumps/blk.lef"),
                               "--master", "blk", "--toml", str(toml), "--check")
    assert status == 0, output


def test_stale_configuration_fails_check(run_check, case, tmp_path):
    status, output, _ = bumps(run_check, case, tmp_path, "grid.def", "config.toml", "--check")
    assert status == 1
    assert "does not hold the bump sources" in output


def test_bump_without_strap_fails(run_check, case, tmp_path):
    status, output, _ = bumps(run_check, case, tmp_path, "no_vss.def")
    assert status == 1
    assert "no M9 stripe of VSS" in output


def test_configuration_without_markers_fails(run_check, case, tmp_path):
    status, output, _ = bumps(run_check, case, tmp_path, "grid.def", "no_markers.toml")
    assert status == 1
    assert "BEGIN SUPPLY BUMPS" in output
