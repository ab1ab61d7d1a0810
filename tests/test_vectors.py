import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from gen_vectors import QUEUE_LIMIT, ROB_LIMIT, SEED, SETTLE_CYCLES, StimulusError, audit, generate  # noqa: E402
from vector_format import (  # noqa: E402
    VectorFormatError,
    expect_fields,
    first_mismatch,
    read_expect,
    read_stim,
    replay,
    stim_inputs,
)
from window_model import QUEUES, RuleViolation  # noqa: E402

VECTORS = ROOT / "tb" / "vectors"
CASES = ROOT / "tests" / "cases" / "vectors"
CASE_FILES = ("overfull_queue.stim", "late_load_return.stim", "flipped_bit.expect", "short_line.stim")


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("vectors")
    command = [sys.executable, str(ROOT / "model" / "gen_vectors.py"), str(folder), "--cases", str(folder / "cases")]
    subprocess.run(command, check=True, capture_output=True, text=True, timeout=300)
    return folder


@pytest.fixture(scope="module")
def stim():
    return read_stim(VECTORS / "directed.stim")


@pytest.fixture(scope="module")
def expect():
    return read_expect(VECTORS / "directed.expect")


# REGENERATION

@pytest.mark.parametrize("name", ["directed.stim", "directed.expect"])
def test_committed_vectors_match_the_generator(generated, name):
    assert (generated / name).read_bytes() == (VECTORS / name).read_bytes()


@pytest.mark.parametrize("name", CASE_FILES)
def test_committed_bad_cases_match_the_generator(generated, name):
    assert (generated / "cases" / name).read_bytes() == (CASES / name).read_bytes()


# CONTENT

def test_expected_outputs_follow_from_the_stimulus(stim, expect):
    assert len(stim) == len(expect)
    assert 1000 <= len(stim) <= 5000
    assert first_mismatch(expect, replay(stim)) is None


def test_stimulus_stays_inside_the_credits(stim):
    summary = audit(stim)
    assert summary["peak_queue"] <= QUEUE_LIMIT
    assert summary["peak_rob"] <= ROB_LIMIT
    assert summary["exception_lines"]
    assert summary["conflict_lines"]
    assert min(summary["conflict_lines"]) > min(summary["exception_lines"])


def test_outputs_are_zero_until_the_first_issue(expect):
    assert expect[:SETTLE_CYCLES + 6] == [0] * (SETTLE_CYCLES + 6)


def test_stimulus_covers_the_interface(stim, expect):
    seen = set()
    for word in stim:
        inputs = stim_inputs(word)
        slots = [slot for slot in inputs.dispatch if slot is not None]
        seen.add(("group", len(slots)))
        for slot in slots:
            seen.add(("latency", slot.queue, slot.latency))
            seen.add(("destination", slot.dst_valid))
        completions = [completion for completion in inputs.completion if completion is not None]
        seen.add(("completions", len(completions)))
        seen.update(("exception", completion.exception) for completion in completions)
        seen.add(("load returns", sum(tag is not None for tag in inputs.load_return)))
    for word in expect:
        fields = expect_fields(word)
        seen.add(("issues", bin(fields["issue_valid"]).count("1")))
        seen.add(("retire valid", fields["retire_valid"]))
    for queue in range(QUEUES):
        for latency in range(4):
            assert ("latency", queue, latency) in seen
    for count in range(5):
        assert ("group", count) in seen
    for count in range(7):
        assert ("issues", count) in seen
    assert {("load returns", 2), ("completions", 6), ("exception", True), ("destination", False)} <= seen
    assert ("retire valid", 0b1111) in seen
    assert ("retire valid", 0b1101) in seen or ("retire valid", 0b1011) in seen


def test_six_issues_per_cycle_after_one_load_return(expect):
    counts = [bin(expect_fields(word)["issue_valid"]).count("1") for word in expect]
    longest = 0
    run = 0
    for count in counts:
        run = run + 1 if count == QUEUES else 0
        longest = max(longest, run)
    assert longest >= 16


def test_spine_section_lands_in_every_dispatch_stage():
    bench = generate(SEED)
    sections = dict(bench.sections)
    first, last = sections["spine during dispatch"], sections["load returns"]
    sent = [(edge, slot) for edge, slot in bench.sent if first <= edge < last]
    producers = {}
    offsets = set()
    for edge, slot in sent:
        if not any(slot.src_valid):
            producers[slot.dst_tag] = (edge, slot)
            continue
        producer_edge, producer = producers[slot.src_tag[0]]
        same_queue = producer.queue == slot.queue
        distance = 1 if same_queue and producer.latency == 1 else producer.latency + 1
        expected = max(edge + 6, bench.issued[producer.payload] + distance)
        assert bench.issued[slot.payload] == expected
        offsets.add((producer.latency, same_queue, edge - producer_edge))
    assert len(offsets) == 3 * 13


# BAD INPUTS

def test_short_line_is_refused():
    with pytest.raises(VectorFormatError, match="short_line.stim:2: 255 digits"):
        read_stim(CASES / "short_line.stim")


def test_overfull_queue_is_refused():
    with pytest.raises(StimulusError, match="queue 0 may hold 25 operations"):
        audit(read_stim(CASES / "overfull_queue.stim"))


def test_load_return_after_completion_is_refused():
    with pytest.raises(RuleViolation, match="before its load return"):
        replay(read_stim(CASES / "late_load_return.stim"))


def test_flipped_bit_is_found():
    expected = replay(read_stim(CASES / "overfull_queue.stim"))
    mismatch = first_mismatch(expected, read_expect(CASES / "flipped_bit.expect"))
    assert mismatch is not None
    line, fields = mismatch
    assert fields == ["issue_payload"]
    assert expect_fields(expected[line])["issue_valid"]
