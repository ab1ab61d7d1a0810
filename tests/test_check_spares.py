import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "spares"
CHECK = ROOT / "scripts" / "check_spares.py"
TOP_OPTIONS = ["--channel-clusters", "--apb-prefix", "u_apb"]

# The sparse cases hold 91 placed cells, so their 34 spares are far above the 2% of a real level. Every rule but
# the count is tested on them with the share lifted.
LIFTED = ["--max-share", "50"]


def run_check(case, *options, level="scheduler_queue", lef=CASES / "cells.lef"):
    command = [sys.executable, str(CHECK), "--level", level, "--def", str(CASES / case), "--lef", str(lef),
               *map(str, options)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_good_layout_passes_at_the_default_limits():
    result = run_check("good.def")
    assert result.returncode == 0, result.stdout
    assert "34 of 1775 placed cells, 1.92% (at most 2%)" in result.stdout
    assert "combinational reach           13.01 um at l59_15" in result.stdout
    assert "spare_c01_flop1 is used by an ECO: D on eco_next from l0_0/Y" in result.stdout
    assert "check_spares: PASS scheduler_queue (34 spares, 1 used)" in result.stdout


def test_sparse_layout_passes_with_the_share_lifted():
    result = run_check("sparse.def", *LIFTED)
    assert result.returncode == 0, result.stdout


def test_too_many_spares_fail():
    result = run_check("sparse.def")
    assert result.returncode == 1, result.stdout
    assert "34 spares are 37.36% of 91 placed cells, more than 2%" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("cluster_removed.def", "10 logic cells lie farther than 20 um from a complete cluster's footprint, "
                            "the worst l59_29 at 27.49 um"),
    ("slvt_spare.def", "spare_c00_nand2 is SLVT (NAND2x1_ASAP7_75t_SL), expected NAND2x1_ASAP7_75t_R"),
    ("untied_input.def", "spare_c00_aoi22: input B2 is not tied"),
    ("missing_kind.def", "group c01 lacks xnor2"),
    ("used_breaks_spread.def", "10 logic cells lie farther than 20 um from a complete cluster's footprint"),
    ("not_fixed.def", "spare_c00_inv4 is PLACED, not FIXED"),
    ("clock_through_gate.def", "spare_c00_flop0: clock pin CLK passes the clock gate u_gate"),
    ("clock_inverted.def", "spare_c00_flop1: clock pin CLK reaches clk inverted"),
    ("se_tied_high.def", "spare_c00_flop0: SE is tied high by spare_c00_tiehi, it must be tied low"),
    ("other_group_tie.def", "spare_c01_nor2: input A is tied by spare_c00_tielo of another group"),
    ("no_spares.def", "the layout holds no spare cell"),
])
def test_bad_layout_fails(case, message):
    result = run_check(case, *LIFTED)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_used_spare_is_named():
    result = run_check("used_breaks_spread.def", *LIFTED)
    assert "spare_c01_nand2 is used by an ECO: Y drives l59_29/A" in result.stdout


def test_reach_limits_are_options():
    result = run_check("sparse.def", *LIFTED, "--logic-reach", "12", "--flop-reach", "16", "--gate-reach", "15")
    assert result.returncode == 1, result.stdout
    assert "farther than 12 um from a complete cluster's footprint" in result.stdout
    assert "farther than 16 um from a spare flop" in result.stdout
    assert "farther than 15 um from a spare clock gate" in result.stdout


# TOP
def test_top_passes():
    result = run_check("top.def", *TOP_OPTIONS, *LIFTED, level="instruction_window")
    assert result.returncode == 0, result.stdout
    assert "full clusters 1, channel clusters 1, apb group with 2 flops" in result.stdout


@pytest.mark.parametrize("case, options, message", [
    ("top_apb_far.def", TOP_OPTIONS, "spare_apb_flop0 is 41.53 um from the APB block, more than 40 um"),
    ("top_apb_core_clock.def", TOP_OPTIONS, "spare_apb_flop1: clock pin CLK reaches port clk, expected apb_clk"),
    ("top.def", ["--apb-prefix", "u_apb"], "group c01 lacks flop0 flop1 gate"),
    ("top.def", ["--channel-clusters"], "spares of the apb group at a level without --apb-prefix"),
    ("top.def", TOP_OPTIONS + ["--apb-prefix", "u_dbg"], "no placed cell of the APB block (prefix u_dbg)"),
    ("sparse.def", ["--apb-prefix", "l0_"], "no apb group, the APB block needs at least 2 spare flops"),
])
def test_bad_top_fails(case, options, message):
    result = run_check(case, *options, *LIFTED, level="instruction_window")
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


# INPUTS
def test_missing_layout_cannot_check():
    result = run_check("missing.def")
    assert result.returncode == 2, result.stdout
    assert "cannot check" in result.stdout


def test_cut_layout_cannot_check(tmp_path):
    text = (CASES / "sparse.def").read_text()
    cut = tmp_path / "cut.def"
    cut.write_text(text[:text.index("END NETS")])
    result = subprocess.run([sys.executable, str(CHECK), "--level", "scheduler_queue", "--def", str(cut),
                             "--lef", str(CASES / "cells.lef")], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2, result.stdout
    assert "no END DESIGN" in result.stdout


def test_layout_without_lef_masters_cannot_check():
    result = run_check("sparse.def", lef=ROOT / "tests" / "cases" / "floorplan" / "cells.lef")
    assert result.returncode == 2, result.stdout
    assert "no LEF for" in result.stdout


def test_spare_cases_match_their_generator():
    source = (CASES / "make_cases.py").read_text()
    namespace = {"__name__": "cases", "__file__": str(CASES / "make_cases.py")}
    exec(compile(source, "make_cases.py", "exec"), namespace)
    for name, text in namespace["CASES"].items():
        assert (CASES / name).read_text() == text, name


# MAKE TARGETS
@pytest.mark.parametrize("target, parts", [
    ("check-spares-scheduler_queue", ["scripts/check_spares.py --level scheduler_queue",
                                      "--def build/scheduler_queue/final.def", "fakeregfile_128x64.lef"]),
    ("check-spares-instruction_window", ["--def build/instruction_window/final.def",
                                         "--channel-clusters --apb-prefix u_apb", "scheduler_queue.lef"]),
    ("check-cells-placed-scheduler_queue", ["scripts/check_placed_cells.py --level scheduler_queue",
                                            "--run build/signoff/scheduler_queue", "fakeregfile_32x46.lef"]),
    ("check-cells-placed-instruction_window", ["--run build/signoff/instruction_window",
                                               "--block scheduler_queue=build/signoff/scheduler_queue"]),
])
def test_make_target_command(target, parts):
    result = subprocess.run(["make", "--no-print-directory", "-n", target], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr
    for part in parts:
        assert part in result.stdout, result.stdout


def test_exempt_area_is_reported_apart():
    result = run_check("cluster_removed.def", *LIFTED, "--exempt", "0,0,1000,1000")
    assert result.returncode == 0, result.stdout
    assert "combinational reach, exempt   27.49 um at l59_29 (not judged, 57 cells in the exempt areas)" in result.stdout


def test_malformed_exempt_area_fails():
    result = run_check("good.def", "--exempt", "0,0,10")
    assert result.returncode == 2, result.stdout
    assert "an exempt area needs x0,y0,x1,y1" in result.stdout
