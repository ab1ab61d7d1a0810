import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "views"
SCRIPT = ROOT / "scripts" / "check_views.py"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)


# VIEW FILES
def test_files_pass_when_every_view_is_there():
    result = run("files", CASES / "files", "block.lef", "block.v")
    assert result.returncode == 0, result.stdout
    assert "PASS views" in result.stdout


@pytest.mark.parametrize("name, message", [
    ("block.gds", "block.gds: empty"),
    ("block_slow.lib", "block_slow.lib: missing"),
])
def test_files_fail_on_a_missing_or_empty_view(name, message):
    result = run("files", CASES / "files", "block.lef", "block.v", name)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


# ABSTRACT AGAINST THE ROUTED LAYOUT
ABSTRACT = CASES / "abstract"


def abstract(lef):
    return run("abstract", "--lef", ABSTRACT / lef, "--def", ABSTRACT / "block.def", "--macro", "block")


def test_abstract_passes_when_it_equals_the_routed_pins():
    result = abstract("block.lef")
    assert result.returncode == 0, result.stdout
    assert "3 pins in the routed layout, 3 in the LEF, 4 shapes" in result.stdout


@pytest.mark.parametrize("lef, message", [
    ("moved_pin.lef", "pin data_out: 1 routed shapes not in the LEF and 1 LEF shapes not routed"),
    ("wrong_layer.lef", "such as routed M5 (4.988 9.916 5.012 10.000) um"),
    ("missing_strap.lef", "pin VDD: 1 routed shapes not in the LEF and 0 LEF shapes not routed"),
    ("missing_pin.lef", "pin data_out: in the routed layout, not in the LEF"),
    ("wrong_size.lef", "size: LEF 20000 x 10080, routed die 20000 x 10000"),
])
def test_abstract_fails_on_a_pin_or_size_unlike_the_routed_layout(lef, message):
    result = abstract(lef)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


# PORT TIMING OF THE VIEW
TIMING = CASES / "timing"


def timing(view, *extra):
    return run("timing", "--tolerance", "5", "--corner", f"slow={TIMING / 'routed_slow.tsv'},{TIMING / view}", *extra)


def test_timing_passes_within_the_tolerance_with_the_reset_exempt():
    result = timing("view_slow.tsv", "--exempt", "rst_n")
    assert result.returncode == 0, result.stdout
    assert "exempt  setup            +85.6 ps" in result.stdout


@pytest.mark.parametrize("view, extra, code, message", [
    ("view_slow.tsv", [], 1, "setup slack of input rst_n is 370.6 ps in the view and 285.1 ps routed"),
    ("view_far_hold_slow.tsv", ["--exempt", "rst_n"], 1, "hold slack of output data_out[1] is 614.2 ps"),
    ("view_missing_port_slow.tsv", ["--exempt", "rst_n"], 1, "port data_out[1] only in the routed table"),
    ("view_untimed_hold_slow.tsv", ["--exempt", "rst_n"], 1, "hold of input data_in[1] is timed only in the routed"),
    ("view_cut_short_slow.tsv", ["--exempt", "rst_n"], 2, "no 'done' row"),
    ("view_wrong_kind_slow.tsv", ["--exempt", "rst_n"], 2, "holds routed at 'slow', expected view"),
    ("view_unreadable_slow.tsv", ["--exempt", "rst_n"], 2, "cannot read 'port\tdata_in[1]"),
    ("view_slow.tsv", ["--exempt", "scan_*"], 2, "exempt port scan_* matches no port of both tables"),
])
def test_timing_fails_on_a_view_unlike_the_routed_level(view, extra, code, message):
    result = timing(view, *extra)
    assert result.returncode == code, result.stdout
    assert message in result.stdout


# RECORD DATA OF THE PARTITION
# The release 1.1 view left out the record memory's extra derate, about 10 ps on record_data at both corners.
def record_timing(view, *extra):
    return run("timing", "--tolerance", "5",
               "--corner", f"slow={TIMING / 'routed_record_slow.tsv'},{TIMING / (view + '_slow.tsv')}",
               "--corner", f"fast={TIMING / 'routed_record_fast.tsv'},{TIMING / (view + '_fast.tsv')}", *extra)


def test_timing_fails_on_the_record_data_of_release_1_1():
    result = record_timing("view_record_release11")
    assert result.returncode == 1, result.stdout
    assert "slow: setup slack of output record_data[1] is -50.8 ps in the view and -61.2 ps routed" in result.stdout
    assert "fast: hold slack of output record_data[0] is 357.5 ps in the view and 346.6 ps routed" in result.stdout
    assert "FAIL view timing at slow, fast, 8 problems" in result.stdout


def test_timing_of_release_1_1_passed_only_with_record_data_exempt():
    result = record_timing("view_record_release11", "--exempt", "record_data*")
    assert result.returncode == 0, result.stdout
    assert "exempt  hold             +10.9 ps" in result.stdout


def test_timing_passes_on_record_data_with_the_memory_derate():
    result = record_timing("view_record")
    assert result.returncode == 0, result.stdout
    assert "outputs setup             -0.6 ps      27.3      26.7  record_data[1]" in result.stdout


# MEMORY DERATE IN THE LIBERTY VIEWS
DERATE = CASES / "derate"
DERATE_SCRIPT = ROOT / "scripts" / "derate_liberty.py"


def derate(sdc, out):
    return subprocess.run([sys.executable, str(DERATE_SCRIPT), "--sdc", str(DERATE / sdc), "--out", str(out),
                           str(DERATE / "regfile.lib"), str(DERATE / "gates.lib")],
                          capture_output=True, text=True, cwd=ROOT)


def table(text, group):
    start = text.index(group)
    body = text[text.index("values", start):text.index(")", text.index("values", start))]
    return [float(value) for value in re.findall(r"-?\d+\.\d+", body)]


def test_derate_scales_only_the_delays_of_the_memory(tmp_path):
    result = derate("derates.sdc", tmp_path)
    assert result.returncode == 0, result.stdout
    original = (DERATE / "regfile.lib").read_text()
    assert sorted(path.name for path in tmp_path.iterdir()) == \
        ["derates.tcl", "regfile_8x4_early.lib", "regfile_8x4_late.lib"]
    for side, factor in (("late", 1.10 / 1.05), ("early", 0.90 / 0.95)):
        copy = (tmp_path / f"regfile_8x4_{side}.lib").read_text()
        assert f"library (regfile_8x4_{side})" in copy
        for group in ("cell_rise (delay_2x2)", "cell_fall (delay_2x2)"):
            assert table(copy, group) == pytest.approx([value * factor for value in table(original, group)], abs=1e-8)
        for group in ("rise_transition", "fall_transition", "rise_constraint", "fall_constraint"):
            assert table(copy, group) == table(original, group)
        assert copy.count('index_1 ("0.010, 0.200");\n          index_2 ("0.005, 0.400");') == 1
    settings = (tmp_path / "derates.tcl").read_text()
    assert f"set derated_liberty_late {{{tmp_path / 'regfile_8x4_late.lib'}}}" in settings
    assert "set derated_cells {regfile_8x4/regfile_8x4}" in settings
    assert "set global_derate_late 1.05\nset global_derate_early 0.95" in settings


@pytest.mark.parametrize("sdc, message", [
    ("derates_global_only.sdc", "no derate on library cells"),
    ("derates_other_cells.sdc", "derate pattern */sram_* matches no cell of the libraries"),
    ("derates_instance.sdc", "cannot read 'set_timing_derate -late -cell_delay 1.10 [get_cells u_memory]'"),
    ("derates_rise.sdc", "only -early or -late with -cell_delay or -net_delay is read"),
    ("derates_twice.sdc", "regfile_8x4/regfile_8x4 takes late derates [1.1, 1.2]"),
])
def test_derate_refuses_derates_that_it_cannot_carry(tmp_path, sdc, message):
    result = derate(sdc, tmp_path)
    assert result.returncode == 2, result.stdout
    assert message in result.stdout
    assert not (tmp_path / "derates.tcl").exists()
