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
