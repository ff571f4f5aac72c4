import calendar
import os
import shutil
import time

import pytest

# Flat timing's table records these dates for the partition's netlist and SPEF.
RECORDED = {"esc_codec.v": "2026-12-24 23:05:01", "esc_codec.spef": "2026-12-24 23:05:04"}


@pytest.fixture
def views(tmp_path, case):
    """A copy of the small view set, laid out as make views leaves it."""
    build = tmp_path / "build"
    shutil.copytree(case("views/levels"), build)
    shutil.copytree(case("views/constraints"), tmp_path / "constraints")
    for level in ("esc_codec", "chiffchaff_esc"):
        for suffix in (".gds", ".v", ".spef"):
            os.symlink(f"../final/{level}{suffix}", build / level / "views" / f"{level}{suffix}")
    for name, date in RECORDED.items():
        stamp = calendar.timegm(time.strptime(date, "%Y-%m-%d %H:%M:%S"))
        os.utime(build / "esc_codec" / "final" / name, (stamp, stamp))
    return tmp_path


def check(run_check, case, root, *levels, rules="rules_one_corner.rules"):
    return run_check("check_views.py", *levels, "--build", str(root / "build"),
                     "--constraints", str(root / "constraints"), "--rc-rules", case(f"views/{rules}"))


def test_whole_set_passes(run_check, case, views):
    status, output = check(run_check, case, views)
    assert status == 0, output
    assert "PASS esc_codec: 16 of 16 views present" in output
    assert "PASS esc_codec: LEF outline and 5 pins, with their layers and edges, match" in output
    assert "PASS esc_codec: esc_codec_slow.lib: clock-to-output of 1 outputs and setup of 1 inputs match func_ss" in output
    assert "PASS esc_codec: esc_codec_typical.lib: clock-to-output of 1 outputs and setup of 1 inputs match func_ff and func_ss" in output
    assert "PASS chiffchaff_esc: 16 of 16 views present" in output
    assert ("PASS esc_codec: the 5 resolved SDC stand alone, with the reference pins SS u_flop/CLK; "
            "TT u_flop/CLK; FF u_flop/CLK") in output
    assert "PASS chiffchaff_esc: the 6 views of esc_codec are those the top was built with" in output
    assert output.rstrip().endswith("VERDICT PASS")


def test_renamed_lef_pin_fails(run_check, case, views):
    shutil.copy(case("views/esc_codec_renamed_pin.lef"), views / "build/esc_codec/views/esc_codec.lef")
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    assert "FAIL esc_codec: pin d_in of the DEF is missing from the LEF" in output
    assert "FAIL esc_codec: pin d_inn of the LEF is not in the DEF" in output
    assert output.rstrip().endswith("VERDICT FAIL")


def test_shifted_clock_to_output_fails(run_check, case, views):
    shutil.copy(case("views/esc_codec_slow_shifted.lib"), views / "build/esc_codec/views/esc_codec_slow.lib")
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    assert ("FAIL esc_codec: esc_codec_slow.lib: q_out clock-to-output 338.5 ps at u_codec0 q_out[0], "
            "where flat timing measured 306.0 to 311.0 ps") in output
    assert "PASS esc_codec: esc_codec_fast.lib" in output


def test_shifted_setup_fails(run_check, case, views):
    path = views / "build/esc_codec/views/esc_codec_fast.lib"
    path.write_text(path.read_text().replace('values("22,24,26"', 'values("42,44,46"'))
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    assert "FAIL esc_codec: esc_codec_fast.lib: d_in setup" in output
    assert "where flat timing measured 20.0 to 25.0 ps" in output


def test_missing_arc_fails(run_check, case, views):
    path = views / "build/esc_codec/views/esc_codec_shift_slow.lib"
    text = path.read_text()
    start = text.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : setup_rising;")
    end = text.index("    pin(\"spare_in\")")
    path.write_text(text[:start] + "    }\n" + text[end:])
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    assert ("FAIL esc_codec: esc_codec_shift_slow.lib: d_in: no setup arc, where flat timing times a path "
            "through the pin") in output


def test_moved_pin_and_outline_fail(run_check, case, views):
    path = views / "build/esc_codec/views/esc_codec.lef"
    text = path.read_text().replace("SIZE 20 BY 10", "SIZE 20 BY 12")
    text = text.replace("RECT  19.916 4.988 20 5.012", "RECT  10 4.988 10.084 5.012")
    text = text.replace("LAYER M4 ;\n        RECT  0 5.988", "LAYER M5 ;\n        RECT  0 5.988")
    path.write_text(text)
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    assert "FAIL esc_codec: LEF SIZE 20 x 12 um differs from the DEF's DIEAREA 20 x 10 um" in output
    assert "FAIL esc_codec: pin q_out[0] reaches edge inside in the LEF and E in the DEF" in output
    assert "FAIL esc_codec: pin d_in is on M5 in the LEF and on M4 in the DEF" in output


def test_missing_and_empty_views_fail(run_check, case, views):
    os.remove(views / "build/esc_codec/views/esc_codec_shift.sdc")
    (views / "build/chiffchaff_esc/final/chiffchaff_esc.gds").write_text("")
    status, output = check(run_check, case, views)
    assert status != 0
    assert "FAIL esc_codec: SDC view build/esc_codec/views/esc_codec_shift.sdc is missing" in output
    assert "FAIL chiffchaff_esc: GDS view build/chiffchaff_esc/views/chiffchaff_esc.gds is empty" in output


def test_missing_top_typical_view_fails(run_check, case, views):
    os.remove(views / "build/chiffchaff_esc/views/chiffchaff_esc_typical.lib")
    status, output = check(run_check, case, views, "chiffchaff_esc")
    assert status != 0
    assert "FAIL chiffchaff_esc: Liberty view build/chiffchaff_esc/views/chiffchaff_esc_typical.lib is missing" in output
    assert "PASS chiffchaff_esc: 15 of 16 views present" in output


def test_top_typical_view_of_other_pins_fails(run_check, case, views):
    path = views / "build/chiffchaff_esc/views/chiffchaff_esc_typical.lib"
    path.write_text(path.read_text().replace('pin("host_out")', 'pin("host_outt")'))
    status, output = check(run_check, case, views, "chiffchaff_esc")
    assert status != 0
    assert ("FAIL chiffchaff_esc: chiffchaff_esc_typical.lib: its pins differ from the DEF's signal pins "
            "(view only: ['host_outt'], DEF only: ['host_out'])") in output


def test_resolved_sdc_that_needs_more_fails(run_check, case, views):
    path = views / "build/esc_codec/views/esc_codec_func_typical_resolved.sdc"
    text = path.read_text()
    path.write_text(text.replace("set_input_delay -clock clk -reference_pin [get_pins {u_flop/CLK}]",
                                 "source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\nset_input_delay {*}$outside"))
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    for number, word in ((6, "source"), (7, "set"), (8, "$")):
        assert (f"FAIL esc_codec: build/esc_codec/views/esc_codec_func_typical_resolved.sdc: line {number} holds "
                f"'{word}', which needs more than the file itself") in output
    assert "resolved SDC stand alone" not in output


def test_resolved_sdc_without_one_reference_pin_fails(run_check, case, views):
    path = views / "build/chiffchaff_esc/views/chiffchaff_esc_shift_fast_resolved.sdc"
    text = path.read_text()
    path.write_text(text + "set_output_delay -clock clk -max 2000 [get_ports {host_out}]\n"
                    + "set_output_delay -clock clk -reference_pin [get_pins {u_other/CLK}] -min 0 [get_ports {host_out}]\n")
    os.remove(views / "build/chiffchaff_esc/views/chiffchaff_esc_func_fast_resolved.sdc")
    status, output = check(run_check, case, views, "chiffchaff_esc")
    assert status != 0
    assert ("FAIL chiffchaff_esc: resolved SDC view build/chiffchaff_esc/views/chiffchaff_esc_func_fast_resolved.sdc "
            "is missing") in output
    assert ("FAIL chiffchaff_esc: build/chiffchaff_esc/views/chiffchaff_esc_shift_fast_resolved.sdc: line 7 sets a "
            "port delay without a reference pin") in output
    assert ("FAIL chiffchaff_esc: build/chiffchaff_esc/views/chiffchaff_esc_shift_fast_resolved.sdc: 2 reference pins, "
            "where the port delays share one: u_other/CLK, u_spine.u_flop$_DFF_P_/CLK") in output


def test_changed_sdc_copy_fails(run_check, case, views):
    path = views / "build/chiffchaff_esc/views/chiffchaff_esc_func.sdc"
    path.write_text(path.read_text().replace("475", "400"))
    status, output = check(run_check, case, views, "chiffchaff_esc")
    assert status != 0
    assert "FAIL chiffchaff_esc: build/chiffchaff_esc/views/chiffchaff_esc_func.sdc differs from" in output


def test_partition_views_changed_after_top_fail(run_check, case, views):
    shutil.copy(case("views/esc_codec_slow_shifted.lib"), views / "build/esc_codec/views/esc_codec_slow.lib")
    status, output = check(run_check, case, views, "chiffchaff_esc")
    assert status != 0
    assert "FAIL chiffchaff_esc: build/esc_codec/views/esc_codec_slow.lib is not the one the top was built with" in output


def test_flat_timing_of_another_netlist_fails(run_check, case, views):
    os.utime(views / "build/esc_codec/final/esc_codec.v")
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    assert "FAIL esc_codec: flat timing read build/esc_codec/final/esc_codec.v as 269 bytes, 2026-12-24 23:05:01" in output


def flat_columns(root, edit):
    """Rewrites flat timing's port table, each row a dict of its columns."""
    path = root / "build/flat/port_arcs.tsv"
    lines = path.read_text().splitlines()
    header = next(line for line in lines if not line.startswith("# ")).split("\t")
    out = []
    for line in lines:
        if line.startswith("# ") or line.split("\t") == header:
            out.append(line)
            continue
        row = edit(dict(zip(header, line.split("\t"))))
        out.append("\t".join(row[column] for column in header))
    path.write_text("\n".join(out) + "\n")


def test_setup_against_late_clock_fails(run_check, case, views):
    # The fixture's late clock arrival is 10 ps after the early one, so setup and the early
    # clock-to-output arc, read against the late arrival, leave their brackets.
    status, output = check(run_check, case, views, "esc_codec")
    assert status == 0, output

    def late_as_early(row):
        row["clock_early_ps"] = row["clock_late_ps"]
        row["clock_early_across_ps"] = row["clock_late_across_ps"]
        return row
    flat_columns(views, late_as_early)
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    assert ("FAIL esc_codec: esc_codec_slow.lib: d_in setup 23.2 ps at u_codec0 d_in, "
            "where flat timing measured 30.0 to 35.0 ps") in output
    assert ("FAIL esc_codec: esc_codec_slow.lib: q_out clock-to-output 286.5 ps at u_codec0 q_out[0], "
            "where flat timing measured 276.0 to 281.0 ps") in output


def test_flat_table_without_early_clock_fails(run_check, case, views):
    path = views / "build/flat/port_arcs.tsv"
    path.write_text(path.read_text().replace("\tclock_early_ps\t", "\tclock_ps\t"))
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    assert "FAIL esc_codec: flat timing: build/flat/port_arcs.tsv has no column clock_early_ps" in output


def test_missing_flat_table_fails(run_check, case, views):
    os.remove(views / "build/flat/port_arcs.tsv")
    status, output = check(run_check, case, views, "esc_codec")
    assert status != 0
    assert "FAIL esc_codec: flat timing:" in output


def test_several_extraction_corners_fail(run_check, case, views):
    status, output = check(run_check, case, views, rules="rules_three_corners.rules")
    assert status != 0
    assert "FAIL extraction: the extraction rules" in output
    assert "hold 3 corners, and the views have one SPEF a level" in output
