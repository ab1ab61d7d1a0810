import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "footprint"
CHECK = ROOT / "scripts" / "check_footprint.py"


def run(*arguments):
    return subprocess.run([sys.executable, str(CHECK), *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)


@pytest.fixture
def release(tmp_path):
    summary = tmp_path / "block.footprint"
    result = run("summarize", "--def", CASES / "good.def", "--lef", CASES / "block.lef", "--macro", "block",
                 "-o", summary)
    assert result.returncode == 0, result.stdout
    return summary


def test_same_layout_passes(release):
    result = run("check", "--def", CASES / "good.def", "--lef", CASES / "block.lef", "--macro", "block",
                 "--release", release)
    assert result.returncode == 0, result.stdout
    assert "check_footprint: PASS" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("moved_pin.def", "current 'pin in_b M5 -12 0 12 120 at 6060 10000 S' is not in the release"),
    ("swapped_pins.def", "current 'order north in_b in_a' is not in the release"),
    ("moved_strap.def", "current 'grid VSS 2 shapes"),
    ("moved_macro.def", "current 'block u_memory fakeregfile_32x46 12108 2000 N' is not in the release"),
    ("wider_die.def", "current 'die 0 0 20016 10000' is not in the release"),
])
def test_changed_layout_fails(release, case, message):
    result = run("check", "--def", CASES / case, "--lef", CASES / "block.lef", "--macro", "block",
                 "--release", release)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_moved_abstract_pin_fails(release):
    result = run("check", "--def", CASES / "good.def", "--lef", CASES / "block_moved_pin.lef", "--macro", "block",
                 "--release", release)
    assert result.returncode == 1, result.stdout
    assert "current 'lef pin out_a M4 5.036 0.0 5.060 0.12' is not in the release" in result.stdout


def test_missing_release_summary_fails(tmp_path):
    result = run("check", "--def", CASES / "good.def", "--release", tmp_path / "none.footprint")
    assert result.returncode == 2
    assert "check_footprint: FAIL no release summary" in result.stdout


def test_cut_short_layout_fails(tmp_path, release):
    cut = tmp_path / "cut.def"
    cut.write_text((CASES / "good.def").read_text().replace("END DESIGN\n", ""))
    result = run("check", "--def", cut, "--release", release)
    assert result.returncode == 2
    assert "no END DESIGN" in result.stdout


def test_release_summaries_are_current_format():
    for level in ("scheduler_queue", "instruction_window"):
        lines = (ROOT / "tests" / "fixtures" / "release-1.1" / f"{level}.footprint").read_text().splitlines()
        kinds = {line.split()[0] for line in lines if line and not line.startswith("#")}
        assert {"die", "core", "pin", "order", "grid", "lef"} <= kinds, level
