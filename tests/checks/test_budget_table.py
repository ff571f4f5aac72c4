import os


def test_section_is_written_and_replaced(run_check, case, tmp_path):
    doc = tmp_path / "budget_history.rst"
    for _ in range(2):
        status, output = run_check("budget_table.py", "--report", case("flat"), "--doc", str(doc), "--run", "run R99")
        assert status == 0, output
    text = doc.read_text()
    assert text.count(".. begin before") == 1
    assert "``ing_data``" in text and "41 / 12" in text and "39 / 12" in text
    assert "- / -" in text
    assert "draft" not in text


def test_other_sections_are_kept(run_check, case, tmp_path):
    doc = tmp_path / "budget_history.rst"
    doc.write_text("Title\n=====\n\n.. begin after\n\nkept\n\n.. end after\n")
    status, output = run_check("budget_table.py", "--report", case("flat"), "--doc", str(doc))
    assert status == 0, output
    text = doc.read_text()
    assert "kept" in text and ".. begin before" in text


def test_missing_report_fails(run_check, case, tmp_path):
    status, output = run_check("budget_table.py", "--report", os.path.join(case("flat"), "none"),
                               "--doc", str(tmp_path / "doc.rst"))
    assert status != 0
    assert not (tmp_path / "doc.rst").exists()
