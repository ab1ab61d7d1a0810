import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "spares"
CHECK = ROOT / "scripts" / "check_placed_cells.py"


def report(level, case, run, *options):
    command = [sys.executable, str(CHECK), "--level", level, "--def", str(CASES / case),
               "--lef", str(CASES / "cells.lef"), "--run", str(CASES / run), *map(str, options)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def figures(stdout, label):
    """The numbers of one row of the report: with spares, spares, without and the sign-off figure."""
    line = next(line for line in stdout.splitlines() if line.strip().startswith(label))
    return line[len(label) + 2:].split()


def test_partition_with_and_without_spares():
    result = report("scheduler_queue", "sparse.def", "run_partition")
    assert result.returncode == 0, result.stdout
    assert figures(result.stdout, "placed cells") == ["91", "34", "57", "91"]
    assert figures(result.stdout, "cell area (um2)") == ["7.334", "4.782", "2.552", "none"]
    assert figures(result.stdout, "utilization (%)") == ["1.457", "0.943", "0.514", "none"]
    assert figures(result.stdout, "power (mW)") == ["3.125", "0.068", "3.057", "3.125"]


def test_top_takes_the_spares_of_its_partitions_out_of_power():
    result = report("instruction_window", "top.def", "run_top", "--block", f"scheduler_queue={CASES / 'run_partition'}")
    assert result.returncode == 0, result.stdout
    assert figures(result.stdout, "placed cells") == ["96", "34", "62", "96"]
    assert figures(result.stdout, "power (mW)") == ["6.380", "0.204", "6.176", "6.380"]
    assert "spares of 2 scheduler_queue copies: 0.136 mW" in result.stdout


@pytest.mark.parametrize("case, run, options, message", [
    ("sparse.def", "run_stale", [], "1 instances differ between"),
    ("sparse.def", "run_bad_row", [], "instances.tsv:4: cannot read"),
    ("sparse.def", "run_no_power", [], "report.json: no power_mw"),
    ("sparse.def", "run_missing", [], "No such file"),
    ("missing.def", "run_partition", [], "No such file"),
    ("top.def", "run_top", ["--block", "scheduler_queue"], "expected MASTER=RUN"),
    ("top.def", "run_top", ["--block", f"other_block={CASES / 'run_partition'}"], "no instance of other_block"),
    ("top.def", "run_top", ["--block", f"scheduler_queue={CASES / 'run_missing'}"], "No such file"),
])
def test_unreadable_input_fails(case, run, options, message):
    result = report("scheduler_queue", case, run, *options)
    assert result.returncode == 2, result.stdout
    assert "cannot report" in result.stdout
    assert message in result.stdout
