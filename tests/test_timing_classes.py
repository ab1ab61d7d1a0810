import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "timing_classes"


def run(case, level="partition"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "timing_classes.py"), str(CASES / case),
                           "--level", level], capture_output=True, text=True)


def test_classes_and_stages():
    result = run("partition.tsv")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert any(line.split()[:5] == ["wake", "input", "1", "-12.5", "-12.5"] for line in lines), result.stdout
    assert any(line.split()[:6] == ["port", "``issue_``", "out", "0", "0.0", "20.0"] for line in lines), result.stdout
    # The root takes 30 ps of cell and 4 ps of wire, the compare 60 and 6, and the flop's input 2 ps of wire.
    stage_rows = [line.split() for line in lines if line.startswith("``wake_root/Y``")]
    assert stage_rows and stage_rows[0][1:4] == ["BUFx12f_ASAP7_75t_SL", "30.0", "4.0"], result.stdout
    totals = [line.split() for line in lines if line.startswith("-12.5")]
    assert totals[0][3:6] == ["2", "90", "12"], result.stdout


def test_truncated_table_fails():
    result = run("truncated.tsv")
    assert result.returncode == 2
    assert "does not end with its path count" in result.stdout


def test_unparsed_line_fails():
    result = run("unparsed.tsv")
    assert result.returncode == 2
    assert "unparsed line" in result.stdout
