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
