import json
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("scheduler_queue", "instruction_window")
PERIODS_NS = {"": 1.176, "_900": 1.111}


def read_design(name):
    return json.loads((ROOT / "designs" / f"{name}.json").read_text())


def read_config(name):
    return tomllib.loads((ROOT / "signoff" / f"{name}.toml").read_text())


def without_grade(design):
    copy = json.loads(json.dumps(design))
    for clock in copy["clocks"]:
        clock.pop("period_ns")
        clock.pop("target_ns")
    return copy


def config_without_grade(config):
    copy = json.loads(json.dumps(config))
    copy.pop("include")
    copy.pop("design")
    for mode in copy["mode"]:
        mode.pop("vars")
    for macro in copy.get("macro", []):
        macro.pop("report", None)
    return copy


@pytest.mark.parametrize("level", LEVELS)
def test_designs_differ_in_the_period_alone(level):
    designs = {suffix: read_design(level + suffix) for suffix in PERIODS_NS}
    assert without_grade(designs[""]) == without_grade(designs["_900"])
    for suffix, period in PERIODS_NS.items():
        core = designs[suffix]["clocks"][0]
        assert core["port"] == "clk"
        assert core["period_ns"] == period and core["target_ns"] == period


@pytest.mark.parametrize("level", LEVELS)
def test_configurations_differ_in_the_grade_alone(level):
    configs = {suffix: read_config(level + suffix) for suffix in PERIODS_NS}
    assert config_without_grade(configs[""]) == config_without_grade(configs["_900"])
    for suffix, period in PERIODS_NS.items():
        config = configs[suffix]
        assert config["design"] == f"designs/{level}{suffix}.json"
        assert config["include"][0] == f"signoff/{level}{suffix}.limits.toml"
        limits = tomllib.loads((ROOT / config["include"][0]).read_text())
        func_clock = next(clock for clock in limits["timing"]["clock"]
                          if clock["name"] == "core_clk" and "func" in clock["modes"])
        assert func_clock["period_ns"] == period
        assert {mode["name"] for mode in config["mode"]} == {"func", "shift"}
        for mode in config["mode"]:
            assert mode["vars"] == {"CORE_PERIOD": str(round(period * 1000))}


def test_each_top_reads_the_partition_run_of_its_grade():
    for name in ("instruction_window_900", "instruction_window_metal"):
        partition = next(macro for macro in read_config(name)["macro"] if macro["name"] == "scheduler_queue")
        assert partition["report"] == "build/signoff/scheduler_queue_900/report.json"
    partition = next(macro for macro in read_config("instruction_window")["macro"] if macro["name"] == "scheduler_queue")
    assert partition["report"] == "build/signoff/scheduler_queue/report.json"
