import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
KIT_LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


def corners(**tables):
    arguments = []
    for name, path in tables.items():
        arguments += ["--corner", f"{name}={path}"]
    return arguments


# FLAT TIMING
GOOD = {"slow": CASES / "flat_timing" / "good_slow.tsv", "fast": CASES / "flat_timing" / "good_fast.tsv"}


def test_flat_timing_passes_good_tables():
    result = run("check_flat_timing.py", *corners(**GOOD))
    assert result.returncode == 0, result.stdout
    assert "PASS at slow, fast" in result.stdout


@pytest.mark.parametrize("corner, case, code, message", [
    ("fast", "negative_hold_fast.tsv", 1, "fast: hold slack -3.2 ps"),
    ("fast", "no_paths_fast.tsv", 1, "fast: no setup path was timed"),
    ("slow", "unannotated_load_slow.tsv", 1, "u_queue3/_12345_/Y drives 4 loads with parasitics on only part of its net"),
    ("slow", "cut_short_slow.tsv", 2, "no 'done' row"),
    ("slow", "missing_slow.tsv", 2, "No such file"),
])
def test_flat_timing_fails_bad_tables(corner, case, code, message):
    tables = dict(GOOD, **{corner: CASES / "flat_timing" / case})
    result = run("check_flat_timing.py", *corners(**tables))
    assert result.returncode == code, result.stdout
    assert message in result.stdout


def test_flat_timing_refuses_a_table_of_another_corner():
    result = run("check_flat_timing.py", *corners(slow=GOOD["fast"], fast=GOOD["fast"]))
    assert result.returncode == 2
    assert "holds corner 'fast', expected 'slow'" in result.stdout


def flat_run(tmp_path, sdc):
    out_dir = tmp_path / sdc
    env = dict(os.environ, CORNER="slow", OUT_DIR=str(out_dir), THREADS="1", TOP="top",
               SDC=str(CASES / "flat_timing" / f"{sdc}.sdc"),
               LIBERTY_FILES=f"{KIT_LIBS / 'asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz'} "
                             f"{KIT_LIBS / 'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib'}",
               NETLISTS=str(CASES / "flat_timing" / "two_copies.v"),
               TOP_SPEF=str(CASES / "flat_timing" / "two_copies_top.spef"),
               BLOCK_SPEF=str(CASES / "flat_timing" / "two_copies_block.spef"),
               BLOCK_INSTANCES="u0 u1", BLOCK_CLOCK_PINS="clk", MACRO_CELLS="")
    timer = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/flat_timing.tcl"],
                           capture_output=True, text=True, cwd=ROOT, env=env)
    assert timer.returncode == 0, timer.stdout + timer.stderr
    return out_dir / "timing.tsv"


def test_flat_run_of_two_copies(tmp_path):
    table = flat_run(tmp_path, "two_copies")
    result = run("check_flat_timing.py", "--corner", f"slow={table}")
    assert result.returncode == 0, result.stdout
    skew = run("check_port_skew.py", "--corner", f"slow={table}")
    assert skew.returncode == 0, skew.stdout
    assert "partition copy" in skew.stdout


def test_flat_run_of_two_copies_on_a_fast_clock_fails(tmp_path):
    table = flat_run(tmp_path, "two_copies_fast_clock")
    result = run("check_flat_timing.py", "--corner", f"slow={table}")
    assert result.returncode == 1, result.stdout
    assert "slow: setup slack -" in result.stdout


# PORT-REGISTER SKEW
def test_port_skew_passes_good_tables():
    result = run("check_port_skew.py", *corners(**GOOD))
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("case, message", [
    ("skewed_port_register_slow.tsv", "1 port registers of u_queue1 lie more than 58.8 ps from the mean"),
    ("late_copy_slow.tsv", "the registers of u_queue1 arrive +64.2 ps from the mean"),
])
def test_port_skew_fails_bad_tables(case, message):
    result = run("check_port_skew.py", *corners(slow=CASES / "port_skew" / case, fast=GOOD["fast"]))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


# IR DROP OF BOTH LEVELS
def ir_check(top_case):
    return run("check_ir_levels.py", "--total-pct", "3",
               "--level", f"scheduler_queue={CASES / 'ir_levels' / 'partition'}",
               "--level", f"instruction_window={CASES / 'ir_levels' / top_case}")


def test_ir_levels_pass_within_shares():
    result = ir_check("top_within")
    assert result.returncode == 0, result.stdout
    assert "both levels               VSS        18.00   2.57%" in result.stdout


def test_ir_levels_fail_over_share_and_total():
    result = ir_check("top_over")
    assert result.returncode == 1, result.stdout
    assert "instruction_window VDD: 2.43% of the supply, above its share of 2%" in result.stdout
    assert "VDD: both levels drop 3.14% of the supply, above 3%" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("top_without_voltages", "no ir/NET.voltage.csv"),
    ("top_other_corner", "different corners"),
    ("top_missing", "no readable report of a whole run"),
])
def test_ir_levels_cannot_run(case, message):
    result = ir_check(case)
    assert result.returncode == 2, result.stdout
    assert message in result.stdout


# FINAL FLOORPLAN
def floorplan(level, case):
    return run("check_final_floorplan.py", "--level", level, "--def", CASES / "final_floorplan" / case,
               "--lef", CASES / "final_floorplan" / "cells.lef", "--die-ratio", "2.5")


@pytest.mark.parametrize("level, case", [
    ("scheduler_queue", "partition_good.def"),
    ("instruction_window", "top_good.def"),
])
def test_final_floorplan_passes(level, case):
    result = floorplan(level, case)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("level, case, message", [
    ("scheduler_queue", "partition_under_utilized.def", "utilization 18.5%, planned 48%"),
    ("scheduler_queue", "partition_pin_on_wrong_edge.def", "issue_valid is on the north edge, planned south"),
    ("instruction_window", "top_wide_channel.def", "channel of 12.50 um between u_queue0 and u_queue1"),
    ("instruction_window", "top_square_die.def", "die outline 1.250 to 1, planned 2.5 to 1"),
])
def test_final_floorplan_fails(level, case, message):
    result = floorplan(level, case)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_final_floorplan_cases_match_their_generator(tmp_path):
    source = (CASES / "final_floorplan" / "make_cases.py").read_text()
    namespace = {"__name__": "cases", "__file__": str(CASES / "final_floorplan" / "make_cases.py")}
    exec(compile(source, "make_cases.py", "exec"), namespace)
    for name, text in namespace["CASES"].items():
        assert (CASES / "final_floorplan" / name).read_text() == text, name


# WHOLE SIGN-OFF
def test_signoff_runs_every_step_after_a_failure(tmp_path):
    result = subprocess.run(["make", "--no-print-directory", "-f", "signoff/checks.mk", "signoff", "MAKE=true",
                             "SIGNOFF_EXE=false", f"CHECKS_BUILD={tmp_path}", "BUILD=build"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0, result.stdout
    steps = [line.split() for line in (tmp_path / "signoff_logs" / "summary.txt").read_text().splitlines()[1:]]
    assert len(steps) == 36, result.stdout
    assert [name for name, verdict, *_ in steps if verdict == "FAIL"] == \
        ["signoff-scheduler_queue_900", "signoff-scheduler_queue", "signoff-instruction_window_900",
         "signoff-instruction_window"]
    names = [name for name, *_ in steps]
    for grade in ("900", "850"):
        assert f"flat-timing-{grade}" in names and f"ir-levels-{grade}" in names
    assert steps[-1][0] == "scan-shift-instruction_window"
    assert "signoff: FAIL in 4 steps" in result.stdout


def test_own_checks_alone_run_no_layout_and_no_signoff(tmp_path):
    result = subprocess.run(["make", "--no-print-directory", "-f", "signoff/checks.mk", "signoff-own-checks",
                             "MAKE=false", "SIGNOFF_EXE=false", f"CHECKS_BUILD={tmp_path}", "BUILD=build"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0, result.stdout
    steps = [line.split() for line in (tmp_path / "signoff_logs" / "summary.txt").read_text().splitlines()[1:]]
    names = [name for name, *_ in steps]
    assert len(steps) == 24, result.stdout
    assert not [name for name in names if name.startswith(("layout-", "signoff-"))]
    assert all(verdict == "FAIL" for name, verdict, *_ in steps)
    assert "signoff: FAIL in 24 steps" in result.stdout
