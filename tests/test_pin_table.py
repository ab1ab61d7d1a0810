import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "pin_table.py"
RELEASED = "tests/fixtures/release-1.1/scheduler_queue.footprint"
TABLE = ROOT / "flow" / "scheduler_queue" / "pin_table.tcl"


def run(footprint, output):
    return subprocess.run([sys.executable, str(SCRIPT), str(footprint), str(output)], capture_output=True,
                          text=True, cwd=ROOT)


def test_committed_table_is_the_released_footprint(tmp_path):
    output = tmp_path / "pin_table.tcl"
    result = run(RELEASED, output)
    assert result.returncode == 0, result.stderr
    assert "531 pins" in result.stdout
    assert output.read_text() == TABLE.read_text()


def test_unread_pin_line_fails(tmp_path):
    footprint = tmp_path / "bad.footprint"
    lines = (ROOT / RELEASED).read_text().splitlines()
    lines = [line.replace(" at ", " near ", 1) if line.startswith("pin clk ") else line for line in lines]
    footprint.write_text("\n".join(lines) + "\n")
    result = run(footprint, tmp_path / "out.tcl")
    assert result.returncode == 1
    assert "unread pin line 'pin clk" in result.stderr
    assert not (tmp_path / "out.tcl").exists()


def test_off_centre_pin_fails(tmp_path):
    footprint = tmp_path / "bad.footprint"
    lines = (ROOT / RELEASED).read_text().splitlines()
    lines = [line.replace(" -12 -42 12 42 ", " 0 -42 24 42 ", 1) if line.startswith("pin clk ") else line
             for line in lines]
    footprint.write_text("\n".join(lines) + "\n")
    result = run(footprint, tmp_path / "out.tcl")
    assert result.returncode == 1
    assert "pin clk is not a shape centred on its place" in result.stderr
