import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
CHECK = ROOT / "scripts" / "check_floorplan.py"


def run_check(level, def_name, chains, settings=None):
    command = [sys.executable, str(CHECK), "--level", level, "--def", str(CASES / def_name),
               "--chains", str(CASES / chains), "--lef", str(CASES / "cells.lef"),
               "--settings", str(settings or ROOT / "flow" / "settings.tcl"),
               "--limits", str(ROOT / "signoff" / f"{level}.limits.toml")]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_good_partition_passes():
    result = run_check("scheduler_queue", "partition_good.def", "partition_chains.txt")
    assert result.returncode == 0, result.stdout
    assert "PASS scheduler_queue" in result.stdout


def test_good_top_passes():
    result = run_check("instruction_window", "top_good.def", "top_chains.txt")
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("def_name, message", [
    ("partition_bad_utilization.def", "utilization: 12.4% of the core"),
    ("partition_bad_halo.def", "halo: u_memory has no keep-out"),
    ("partition_bad_orientation.def", "orientation: u_memory (FN)"),
    ("partition_bad_pin_side.def", "pins: issue_valid is on the north edge"),
    ("partition_bad_pin_layer.def", "layers: pin issue_valid on M7"),
    ("partition_bad_chain.def", "is broken before"),
])
def test_bad_partition_fails(def_name, message):
    result = run_check("scheduler_queue", def_name, "partition_chains.txt")
    assert result.returncode == 1
    assert message in result.stdout


def test_flop_off_every_chain_fails():
    result = run_check("scheduler_queue", "partition_good.def", "partition_missing_flop.txt")
    assert result.returncode == 1
    assert "is on no chain" in result.stdout


def test_spare_flops_are_reported_apart():
    result = run_check("scheduler_queue", "partition_spares.def", "partition_chains.txt")
    assert result.returncode == 0, result.stdout
    assert "scan: spare flop spare_c00_flop0 is off the chains" in result.stdout
    assert "scan: spare flop spare_c00_flop1 is used by an ECO and is unscanned" in result.stdout
    assert "2 spare flops off the chains" in result.stdout


def test_functional_flop_off_every_chain_fails_beside_spares():
    result = run_check("scheduler_queue", "partition_spares.def", "partition_missing_flop.txt")
    assert result.returncode == 1, result.stdout
    assert "scan: u_reg\\[3\\]$_DFF_P_ is on no chain" in result.stdout
    assert "spare_c00_flop0 is on no chain" not in result.stdout


def test_spare_flop_on_a_chain_fails():
    result = run_check("scheduler_queue", "partition_spares.def", "partition_spare_on_chain.txt")
    assert result.returncode == 1, result.stdout
    assert "spare flop spare_c00_flop0 is on chain 0, spares stay off the chains" in result.stdout


def test_layer_setting_above_limits_fails():
    result = run_check("scheduler_queue", "partition_good.def", "partition_chains.txt",
                       settings=CASES / "settings_bad_layer.tcl")
    assert result.returncode == 1
    assert "the flow routes up to M7, the limits allow M6" in result.stdout


@pytest.mark.parametrize("def_name, message", [
    ("top_bad_order.def", "not in port order west to east"),
    ("top_bad_channel.def", "channel of 13.00 um"),
])
def test_bad_top_fails(def_name, message):
    result = run_check("instruction_window", def_name, "top_chains.txt")
    assert result.returncode == 1
    assert message in result.stdout


def test_missing_layout_fails():
    result = run_check("scheduler_queue", "missing.def", "partition_chains.txt")
    assert result.returncode == 1
    assert "cannot check" in result.stdout
