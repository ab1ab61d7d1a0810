import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from traffic import Execution, Plan, Rename, group_inputs  # noqa: E402
from window_model import (  # noqa: E402
    APB_STATUS,
    COMMAND,
    CONTROL,
    EXCEPTION,
    ID,
    ID_VALUE,
    QUEUE_DEPTH,
    QUEUES,
    RECORD_HIGH,
    RECORD_LOW,
    RECORD_SEL,
    ROB_DEPTH,
    SCRATCH,
    STATUS,
    Completion,
    DispatchSlot,
    RuleViolation,
    WindowModel,
)


# BENCH

def manual_plan(port, issue, edge):
    return Plan(manual=True)


class Bench:
    def __init__(self, planner=manual_plan):
        self.model = WindowModel()
        self.rename = Rename()
        self.execution = Execution(planner)
        self.edge = 0
        self.issues = []
        self.retires = []
        self.trace = []
        self.inputs = []

    def step(self, slots=(), completions=None, load_returns=()):
        inputs = group_inputs(list(slots))
        self.execution.fill(inputs, self.edge)
        for port, completion in (completions or {}).items():
            inputs.completion[port] = completion
        for position, tag in enumerate(load_returns):
            inputs.load_return[position] = tag
        outputs = self.model.step(inputs)
        self.inputs.append(inputs)
        self.trace.append(outputs)
        self.rename.receive(outputs, self.edge)
        self.execution.observe(outputs, self.edge)
        for port, issue in enumerate(outputs.issue):
            if issue.valid:
                self.issues.append((self.edge, port, issue))
        for position, (valid, tag) in enumerate(zip(outputs.retire_valid, outputs.retire_tag)):
            if valid:
                self.retires.append((self.edge, position, tag))
        self.edge += 1
        return outputs

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, edge):
        while self.edge < edge:
            self.step()

    def issue_edge(self, payload):
        edges = [edge for edge, _, issue in self.issues if issue.payload == payload]
        assert len(edges) == 1, f"payload {payload} issued {len(edges)} times"
        return edges[0]

    def issue_of(self, payload):
        return next(issue for _, _, issue in self.issues if issue.payload == payload)

    def status(self):
        return self.model.apb_read(STATUS).data


def op(queue, payload, dst=None, srcs=(), latency=1, prev=0):
    src_tag = list(srcs) + [0] * (3 - len(srcs))
    src_valid = [True] * len(srcs) + [False] * (3 - len(srcs))
    return DispatchSlot(queue=queue, src_tag=tuple(src_tag), src_valid=tuple(src_valid), dst_tag=dst or 0,
                        dst_valid=dst is not None, prev_tag=prev, latency=latency, payload=payload)


def independent_plan(port, issue, edge):
    return Plan(completion_delay=1)


# RESET AND DISPATCH PIPELINE

def test_outputs_are_zero_after_reset():
    bench = Bench()
    bench.run(8)
    for outputs in bench.trace:
        assert not any(issue.valid or issue.payload or issue.rob_index for issue in outputs.issue)
        assert outputs.retire_valid == [False] * 4 and outputs.retire_tag == [0] * 4
        assert not outputs.credit_reset


def test_ready_operation_reaches_its_port_six_cycles_after_sample():
    bench = Bench()
    bench.run(3)
    slot = DispatchSlot(queue=4, src_tag=(7, 8, 9), src_valid=(True, False, True), dst_tag=77,
                        dst_valid=True, prev_tag=4, latency=2, payload=(1 << 91) | 0x5A5)
    bench.step([slot])
    bench.run(12)
    assert bench.issue_edge(slot.payload) == 3 + 6
    issue = bench.issue_of(slot.payload)
    assert (issue.src_tag, issue.dst_tag, issue.dst_valid, issue.rob_index) == ((7, 8, 9), 77, True, 0)
    held = bench.trace[3 + 7].issue[4]
    assert not held.valid and held.payload == slot.payload and held.dst_tag == 77


def test_group_of_four_issues_together():
    bench = Bench()
    bench.step([op(queue, 100 + queue) for queue in (5, 0, 3, 1)])
    bench.run(8)
    assert [bench.issue_edge(100 + queue) for queue in (5, 0, 3, 1)] == [6] * 4
    assert [bench.issue_of(100 + queue).rob_index for queue in (5, 0, 3, 1)] == [0, 1, 2, 3]


def test_rob_indices_wrap_modulo_128():
    bench = Bench(independent_plan)
    payload = 0
    while payload < 140:
        slots = []
        for queue in range(4):
            if bench.rename.has_credit(queue, rob=len(slots) + 1):
                slots.append(op(queue, payload))
                payload += 1
        send(bench, slots)
    bench.run(20)
    indices = [issue.rob_index for issue in sorted((issue for _, _, issue in bench.issues),
                                                   key=lambda issue: issue.payload)]
    assert indices == [number % ROB_DEPTH for number in range(140)]


# WAKEUP AND SELECT

def test_oldest_eligible_entry_is_selected_first():
    bench = Bench()
    bench.step([op(5, 1, dst=200, latency=0)])
    bench.step([op(2, 2, srcs=[200])])
    bench.step([op(2, 3, srcs=[200])])
    bench.step([op(2, 4)])
    bench.run(10)
    assert bench.issue_edge(4) == 3 + 6
    bench.step(load_returns=[200])
    ldret_edge = bench.edge - 1
    bench.run(8)
    assert bench.issue_edge(2) == ldret_edge + 4
    assert bench.issue_edge(3) == ldret_edge + 5


@pytest.mark.parametrize("latency", [1, 2, 3])
@pytest.mark.parametrize("same_queue", [True, False])
def test_dependent_issue_distance(latency, same_queue):
    bench = Bench()
    bench.step([op(5, 1, dst=200, latency=0), op(0, 2, dst=201, srcs=[200], latency=latency)])
    bench.step([op(0 if same_queue else 3, 3, srcs=[201])])
    bench.run(12)
    bench.step(load_returns=[200])
    ldret_edge = bench.edge - 1
    bench.run(12)
    producer = bench.issue_edge(2)
    assert producer == ldret_edge + 4
    expected = 1 if same_queue and latency == 1 else latency + 1
    assert bench.issue_edge(3) - producer == expected


def release_together(latencies, destinations=True):
    bench = Bench()
    bench.step([op(5, 100, dst=200, latency=0)])
    for position, latency in enumerate(latencies):
        dst = 210 + position if destinations is True or position in destinations else None
        bench.step([op(2, position, dst=dst, srcs=[200], latency=latency)])
    bench.run(8)
    bench.step(load_returns=[200])
    ldret_edge = bench.edge - 1
    bench.run(12)
    return [bench.issue_edge(position) - ldret_edge - 4 for position in range(len(latencies))]


def test_select_passes_over_a_taken_broadcast_cycle():
    assert release_together([2, 1, 3, 1]) == [0, 2, 1, 4]
    assert release_together([3, 2, 0]) == [0, 2, 1]


def test_entries_without_broadcast_never_wait_for_a_slot():
    assert release_together([2, 1, 3, 1], destinations={0, 1, 2}) == [0, 2, 1, 3]
    assert release_together([2, 1, 0]) == [0, 2, 1]


def stream_into_one_queue(latencies):
    bench = Bench(independent_plan)
    bench.run(40)
    samples = []
    for position, latency in enumerate(latencies):
        samples.append(bench.edge)
        bench.step([op(3, position, dst=100 + position % 100, latency=latency)])
    bench.run(40)
    return samples, [bench.issue_edge(position) for position in range(len(latencies))]


def unqueued_waits(samples, issues):
    waits = []
    for position, (sample, issue) in enumerate(zip(samples, issues)):
        if all(issues[older] < sample + 6 for older in range(position)):
            waits.append((position, issue - sample))
    return waits


def test_passed_over_entry_holds_back_younger_entries():
    latencies = [3, 3, 1] + [2] * 12
    samples, issues = stream_into_one_queue(latencies)
    assert issues[2] - samples[2] == 8
    assert issues[3] > issues[2]


@pytest.mark.parametrize("seed", range(20))
def test_ready_operation_waits_at_most_eight_cycles_for_its_slot(seed):
    generator = random.Random(seed)
    latencies = [generator.choice([1, 2, 3]) for _ in range(60)]
    samples, issues = stream_into_one_queue(latencies)
    for position, wait in unqueued_waits(samples, issues):
        assert wait <= 8, f"operation {position} waited {wait} cycles"


def test_operation_without_destination_sets_no_busy_bit():
    bench = Bench()
    bench.step([DispatchSlot(queue=1, dst_tag=60, dst_valid=False, latency=1, payload=1)])
    bench.step([op(2, 2, srcs=[60])])
    bench.run(10)
    assert not bench.model.busy[60]
    assert bench.issue_edge(2) == 1 + 6


# SAME-GROUP DEPENDENCE AND THE SPINE DURING DISPATCH

def test_same_group_source_waits_for_broadcast():
    bench = Bench()
    group = [
        op(0, 1, dst=120, latency=1),
        op(1, 2, srcs=[120]),
        DispatchSlot(queue=2, src_tag=(120, 0, 0), src_valid=(False, False, False), payload=3),
        op(3, 4, srcs=[121]),
    ]
    bench.step(group)
    bench.run(10)
    assert bench.issue_edge(1) == 6
    assert bench.issue_edge(2) == 8
    assert bench.issue_edge(3) == 6
    assert bench.issue_edge(4) == 6


def test_same_group_rule_needs_an_older_valid_destination():
    bench = Bench()
    group = [
        DispatchSlot(queue=0, dst_tag=130, dst_valid=False, payload=1),
        op(1, 2, srcs=[130]),
        op(2, 3, dst=131),
    ]
    bench.step(group)
    bench.step([op(3, 4, srcs=[131], latency=1)])
    bench.run(10)
    assert bench.issue_edge(2) == 6
    assert bench.issue_edge(4) == 8
    group_with_younger_writer = [op(4, 5, srcs=[140]), op(5, 6, dst=140)]
    start = bench.edge
    bench.step(group_with_younger_writer)
    bench.run(8)
    assert bench.issue_edge(5) == start + 6


DISPATCH_OFFSETS = [(same_queue, offset) for same_queue in (True, False) for offset in range(7)
                    if offset or not same_queue]


@pytest.mark.parametrize("latency", [1, 2, 3])
@pytest.mark.parametrize("same_queue,offset", DISPATCH_OFFSETS)
def test_no_broadcast_is_missed_during_dispatch(latency, same_queue, offset):
    bench = Bench()
    bench.run(2)
    start = bench.edge
    producer = op(0, 1, dst=150, latency=latency)
    consumer = op(0 if same_queue else 1, 2, srcs=[150])
    if offset == 0:
        bench.step([producer, consumer])
    else:
        bench.step([producer])
        bench.run_until(start + offset)
        bench.step([consumer])
    bench.run(16)
    wake_distance = 1 if same_queue and latency == 1 else latency + 1
    assert bench.issue_edge(1) == start + 6
    assert bench.issue_edge(2) == max(start + offset + 6, start + 6 + wake_distance)


@pytest.mark.parametrize("offset", range(-5, 3))
def test_no_load_return_is_missed_during_dispatch(offset):
    bench = Bench()
    bench.step([op(5, 1, dst=160, latency=0)])
    ldret_edge = 20
    consumer_edge = ldret_edge + offset
    while bench.edge < max(ldret_edge, consumer_edge) + 1:
        slots = [op(3, 2, srcs=[160])] if bench.edge == consumer_edge else []
        returns = [160] if bench.edge == ldret_edge else []
        bench.step(slots, load_returns=returns)
    bench.run(12)
    assert bench.issue_edge(2) == max(consumer_edge + 6, ldret_edge + 4)


def test_busy_set_wins_over_clear_on_one_edge():
    bench = Bench()
    bench.run(2)
    bench.step([op(0, 1, dst=170, latency=1)])
    bench.run_until(6)
    bench.step([op(1, 2, dst=170, latency=1)])
    bench.step([op(2, 3, srcs=[170])])
    bench.run(10)
    assert bench.issue_edge(1) == 8
    assert bench.issue_edge(2) == 12
    assert bench.issue_edge(3) == 14


def test_load_return_of_a_tag_that_is_not_busy():
    bench = Bench()
    bench.step(load_returns=[55, 56])
    bench.step([op(0, 1, dst=57, latency=3)])
    bench.step([op(1, 2, srcs=[57])], load_returns=[55])
    bench.run(12)
    assert not any(bench.model.busy)
    assert bench.issue_edge(2) == bench.issue_edge(1) + 4


# COMPLETION AND RETIREMENT

def test_completion_to_retirement_timing_and_slots():
    bench = Bench()
    bench.step([op(0, 0, dst=10, prev=30), op(1, 1), op(2, 2, dst=12, prev=32), op(3, 3, dst=13, prev=33)])
    bench.step([op(4, 4, dst=14, prev=34), op(5, 5, dst=15, prev=35)])
    bench.run_until(8)
    bench.step(completions={1: Completion(1), 2: Completion(2), 3: Completion(3), 5: Completion(5)})
    bench.run(2)
    assert bench.retires == []
    first = bench.edge
    bench.step(completions={0: Completion(0)})
    bench.run(4)
    assert bench.retires == [(first + 3, 0, 30), (first + 3, 2, 32), (first + 3, 3, 33)]
    assert bench.trace[first + 3].retire_valid == [True, False, True, True]
    assert bench.trace[first + 4].retire_tag == [30, 0, 32, 33]
    second = bench.edge
    bench.step(completions={4: Completion(4)})
    bench.run(4)
    assert bench.retires[3:] == [(second + 3, 0, 34), (second + 3, 1, 35)]


def test_at_most_four_retire_per_cycle():
    def planner(port, issue, edge):
        return Plan(completion_delay=3 if issue.payload < 4 else 1)

    bench = Bench(planner)
    bench.step([op(queue, queue, dst=20 + queue) for queue in range(4)])
    bench.step([op(queue, queue, dst=20 + queue) for queue in range(4, 6)])
    bench.run(14)
    assert [edge for edge, _, _ in bench.retires] == [12] * 4 + [13] * 2


def test_exception_stops_retirement():
    def planner(port, issue, edge):
        return Plan(completion_delay=1, exception=issue.payload == 2, record=0xABCD0000 + issue.payload)

    bench = Bench(planner)
    bench.step([op(0, 1, dst=20), op(1, 2, dst=21), op(2, 3, dst=22)])
    bench.run(20)
    assert len(bench.retires) == 1
    status = bench.status()
    assert status >> 1 & 1 and status >> 8 & 0x7F == 1 and status >> 16 & 0xFF == 2
    exception = bench.model.apb_read(EXCEPTION).data
    assert exception == 1 | 1 << 8 | 1 << 31
    bench.model.apb_write(RECORD_SEL, 1 | 1 << 8)
    assert bench.model.apb_read(RECORD_LOW).data == 0xABCD0002
    assert bench.model.apb_read(RECORD_HIGH).data == 0


# CREDITS

def test_credits_after_reset_are_exact():
    bench = Bench()
    per_cycle = []
    for _ in range(40):
        outputs = bench.step()
        per_cycle.append((sum(outputs.credit_queue), outputs.credit_rob))
    assert bench.rename.queue_credits == [QUEUE_DEPTH] * QUEUES
    assert bench.rename.rob_credits == ROB_DEPTH
    assert max(rob for _, rob in per_cycle) == 4
    assert max(queue for queue, _ in per_cycle) == QUEUES


def test_full_queue_returns_one_credit_per_issue():
    bench = Bench()
    bench.run(40)
    bench.rename.take_credit(5)
    bench.step([op(5, 1000, dst=200, latency=0)])
    sent = 0
    while bench.rename.has_credit(0):
        bench.rename.take_credit(0)
        bench.step([op(0, sent, srcs=[200])])
        sent += 1
    assert sent == QUEUE_DEPTH
    bench.run(6)
    assert bench.model.queue_occupancy(0) == QUEUE_DEPTH
    bench.step(load_returns=[200])
    ldret_edge = bench.edge - 1
    bench.run(40)
    assert [bench.issue_edge(number) for number in range(QUEUE_DEPTH)] == [ldret_edge + 4 + number for number in range(QUEUE_DEPTH)]
    assert bench.rename.queue_credits[0] == QUEUE_DEPTH


def send(bench, slots):
    for slot in slots:
        bench.rename.take_credit(slot.queue)
    return bench.step(slots)


def test_dispatch_conflicts_drop_and_return_credits():
    bench = Bench(independent_plan)
    bench.run(40)
    send(bench, [op(0, 1, dst=180), op(1, 2), op(0, 3, dst=181), op(2, 4, dst=182)])
    send(bench, [op(3, 5), op(6, 6), op(4, 7)])
    send(bench, [op(7, 8, dst=183)])
    send(bench, [op(2, 9, srcs=[181, 182, 183])])
    bench.run(40)
    issued = {issue.payload: issue.rob_index for _, _, issue in bench.issues}
    assert issued == {1: 0, 2: 1, 5: 2, 9: 3}
    assert bench.issue_edge(9) == 43 + 6
    assert bench.status() >> 2 & 1
    bench.model.apb_write(STATUS, 1 << 2)
    assert not bench.status() >> 2 & 1
    assert bench.rename.queue_credits == [QUEUE_DEPTH] * QUEUES
    assert bench.rename.rob_credits == ROB_DEPTH


# SUSTAINED RATES AND THE ISSUE BURST

def test_sustained_dispatch_retire_and_issue_rates():
    bench = Bench(independent_plan)
    bench.run(40)
    dispatched = []
    queue = 0
    for _ in range(1100):
        slots = []
        for _ in range(4):
            if not bench.rename.has_credit(queue, rob=len(slots) + 1):
                break
            number = len(dispatched)
            slots.append(bench.rename.rename(queue, destination=number % 32, payload=number))
            dispatched.append(bench.edge)
            queue = (queue + 1) % QUEUES
        send(bench, slots)
    window = range(100, 1100)
    accepted = sum(1 for edge in dispatched if edge - 40 in window)
    retired = sum(1 for edge, _, _ in bench.retires if edge - 40 in window)
    assert accepted / len(window) == 4.0
    assert retired / len(window) == 4.0


def test_issue_burst_from_a_full_rob():
    def planner(port, issue, edge):
        return Plan(manual=True) if issue.payload == 0 else Plan(completion_delay=1)

    bench = Bench(planner)
    bench.run(32)
    load = bench.rename.rename(0, destination=1, latency=0, payload=0)
    send(bench, [load])
    queue = 1
    planned = 1
    while planned < ROB_DEPTH:
        slots = []
        while len(slots) < 4 and planned < ROB_DEPTH and bench.rename.has_credit(queue, rob=len(slots) + 1):
            slots.append(bench.rename.rename(queue, sources=[1], payload=planned))
            planned += 1
            queue = (queue + 1) % QUEUES
        send(bench, slots)
    bench.run(8)
    assert bench.model.count == ROB_DEPTH
    bench.step(load_returns=[load.dst_tag], completions={0: Completion(bench.issue_of(0).rob_index)})
    ldret_edge = bench.edge - 1
    payload = 1000
    queue = 0
    for _ in range(60):
        slots = []
        while len(slots) < 4 and bench.rename.has_credit(queue, rob=len(slots) + 1):
            slots.append(op(queue, payload))
            payload += 1
            queue = (queue + 1) % QUEUES
        send(bench, slots)
    per_edge = [0] * (bench.edge + 1)
    for edge, _, _ in bench.issues:
        per_edge[edge] += 1
    first = ldret_edge + 4
    assert per_edge[first - 1] == 0
    assert per_edge[first:first + 21] == [6] * 21
    assert sum(per_edge[first:first + 48]) < 6 * 48


# FLUSH

def test_flush_with_loads_outstanding():
    def planner(port, issue, edge):
        if issue.payload == 2:
            return Plan(manual=True)
        return Plan(completion_delay=1, exception=issue.payload == 1)

    bench = Bench(planner)
    bench.run(40)
    send(bench, [op(0, 1, dst=90), op(1, 2, dst=100, latency=0), op(2, 3, dst=101, srcs=[100]), op(3, 4, dst=102)])
    send(bench, [op(4, 5, srcs=[101])])
    bench.run(10)
    assert bench.model.apb_write(COMMAND, 1).error is False
    bench.step()
    assert bench.status() & 1
    assert bench.model.apb_read(COMMAND).data == 0
    send(bench, [op(5, 6)])
    bench.run(30)
    assert bench.status() & 1
    assert {issue.payload for _, _, issue in bench.issues} == {1, 2, 4}
    load_index = bench.issue_of(2).rob_index
    bench.step(load_returns=[100], completions={1: Completion(load_index)})
    bench.run(4)
    assert not bench.status() & 1
    assert bench.model.count == 0 and bench.model.head == 0
    assert not any(bench.model.busy)
    assert bench.retires == []
    assert not bench.model.completion_error
    assert bench.status() >> 2 & 1
    bench.run(40)
    assert bench.rename.queue_credits == [QUEUE_DEPTH] * QUEUES
    assert bench.rename.rob_credits == ROB_DEPTH
    start = bench.edge
    send(bench, [op(2, 7, dst=103)])
    bench.run(8)
    assert bench.issue_edge(7) == start + 6 and bench.issue_of(7).rob_index == 0


def test_flush_waits_for_the_dispatch_pipeline():
    bench = Bench(independent_plan)
    bench.run(40)
    send(bench, [op(0, 1, dst=90)])
    bench.run(10)
    send(bench, [op(1, 2)])
    bench.model.apb_write(COMMAND, 1)
    bench.step()
    bench.run(6)
    assert {issue.payload for _, _, issue in bench.issues} == {1}
    bench.run(40)
    assert not bench.status() & 1
    assert bench.rename.queue_credits == [QUEUE_DEPTH] * QUEUES
    assert bench.rename.rob_credits == ROB_DEPTH


# CORE RESET

def test_core_reset_with_credits_outstanding():
    bench = Bench()
    bench.run(40)
    send(bench, [op(0, 1, dst=60, latency=0), op(1, 2, srcs=[60]), op(2, 3)])
    bench.run(8)
    assert bench.rename.rob_credits == ROB_DEPTH - 3
    bench.model.begin_reset()
    assert bench.model.apb_read(STATUS).error and bench.model.apb_read(STATUS).data == 0
    assert bench.model.apb_write(CONTROL, 1).error and not bench.model.hold_issue
    assert bench.model.apb_read(APB_STATUS).data == 1
    for _ in range(16):
        outputs = bench.step(completions={2: Completion(2)}, load_returns=[60])
        assert outputs.credit_reset
        assert not any(issue.valid for issue in outputs.issue) and not any(outputs.retire_valid)
    assert bench.rename.queue_credits == [0] * QUEUES and bench.rename.rob_credits == 0
    bench.model.end_reset()
    first = bench.step(completions={0: Completion(5)})
    assert not first.credit_reset
    bench.run(40)
    assert bench.model.completion_error
    assert bench.rename.queue_credits == [QUEUE_DEPTH] * QUEUES
    assert bench.rename.rob_credits == ROB_DEPTH
    start = bench.edge
    send(bench, [op(1, 9, srcs=[60])])
    bench.run(8)
    assert bench.issue_edge(9) == start + 6 and bench.issue_of(9).rob_index == 0


# CONTROL AND REGISTERS

def test_hold_issue_stops_select():
    bench = Bench()
    bench.model.apb_write(CONTROL, 1)
    bench.step([op(0, 1), op(1, 2)])
    bench.run(10)
    assert bench.issues == []
    bench.model.apb_write(CONTROL, 0)
    release = bench.edge
    bench.run(4)
    assert bench.issue_edge(1) == release + 2


def test_apb_registers():
    model = WindowModel()
    assert model.apb_read(ID).data == ID_VALUE
    assert model.apb_read(ID + 2).data == ID_VALUE
    model.apb_write(SCRATCH, 0x12345678)
    assert model.apb_read(SCRATCH).data == 0x12345678
    assert model.apb_read(0x200).error and model.apb_read(0x200).data == 0
    assert model.apb_write(0x01C, 5).error
    model.apb_write(RECORD_SEL, 0xFFFFFFFF)
    assert model.apb_read(RECORD_SEL).data == 0x77F
    assert model.apb_read(RECORD_LOW).data == 0 and model.apb_read(RECORD_LOW).defined == 0xFFFFFFFF
    model.apb_write(RECORD_SEL, 0x105)
    assert model.apb_read(RECORD_LOW).defined == 0
    model.apb_write(ID, 0)
    model.apb_write(EXCEPTION, 0xFFFFFFFF)
    assert model.apb_read(ID).data == ID_VALUE and model.apb_read(EXCEPTION).data == 0
    assert model.apb_read(EXCEPTION).defined == 1 << 31
    model.apb_write(CONTROL, 1)
    model.apb_reset()
    assert model.apb_read(SCRATCH).data == 0 and model.apb_read(CONTROL).data == 1


def test_completion_to_unallocated_entry():
    bench = Bench()
    bench.step([op(0, 1)])
    bench.run(8)
    bench.step(completions={3: Completion(40, record=7)})
    bench.run(2)
    assert bench.status() >> 3 & 1 and bench.model.count == 1
    bench.model.apb_write(RECORD_SEL, 40 | 3 << 8)
    assert bench.model.apb_read(RECORD_LOW).defined == 0
    bench.model.apb_write(STATUS, 1 << 3)
    assert not bench.status() >> 3 & 1


def test_record_read_on_the_completion_edge_returns_the_old_record():
    bench = Bench()
    bench.step([op(2, 1)])
    bench.run(8)
    bench.model.apb_write(RECORD_SEL, 0 | 2 << 8)
    bench.step(completions={2: Completion(0, record=0x1122334455667788)})
    assert bench.model.apb_read(RECORD_LOW).defined == 0
    bench.step()
    assert bench.model.apb_read(RECORD_LOW).data == 0x55667788
    assert bench.model.apb_read(RECORD_HIGH).data == 0x11223344


# ENVIRONMENT RULES

def test_load_return_after_completion_is_refused():
    bench = Bench()
    bench.step([op(0, 1, dst=60, latency=0)])
    bench.run(8)
    with pytest.raises(RuleViolation, match="before its load return"):
        bench.step(completions={0: Completion(0)})
        bench.step(load_returns=[60])


def test_completion_on_another_port_is_refused():
    bench = Bench()
    bench.step([op(0, 1)])
    bench.run(8)
    with pytest.raises(RuleViolation, match="on port 1"):
        bench.step(completions={1: Completion(0)})
        bench.step()


def test_queue_overflow_is_refused():
    bench = Bench()
    bench.step([op(5, 1000, dst=200, latency=0)])
    with pytest.raises(RuleViolation, match="queue 0 written while full"):
        for number in range(QUEUE_DEPTH + 1):
            bench.step([op(0, number, srcs=[200])])
        bench.run(4)


# MIXED LATENCIES

def test_random_traffic_keeps_every_dependence():
    generator = random.Random(7)
    plans = {}
    producers = {}
    sources_of = {}
    latency_of = {}
    queue_of = {}

    def planner(port, issue, edge):
        return plans[issue.payload]

    bench = Bench(planner)
    bench.run(40)
    payload = 0
    for _ in range(3000):
        slots = []
        for queue in generator.sample(range(QUEUES), generator.randint(0, 4)):
            if not bench.rename.has_credit(queue, rob=len(slots) + 1) or len(bench.rename.free) < 8:
                continue
            latency = generator.choice([0, 1, 1, 2, 3])
            sources = generator.sample(range(32), generator.randint(0, 3))
            destination = generator.choice([None, generator.randrange(32), generator.randrange(32)])
            slot = bench.rename.rename(queue, sources, destination, latency, payload)
            sources_of[payload] = [producers.get(tag) for tag, valid in zip(slot.src_tag, slot.src_valid) if valid]
            if destination is not None:
                producers[slot.dst_tag] = payload
            latency_of[payload] = latency
            queue_of[payload] = queue
            if latency == 0:
                delay = generator.randint(1, 12)
                plans[payload] = Plan(completion_delay=delay + generator.randint(0, 3), load_return_delay=delay)
            else:
                plans[payload] = Plan(completion_delay=generator.randint(1, latency + 4))
            slots.append(slot)
            payload += 1
        send(bench, slots)
    bench.run(200)

    issued = {issue.payload: (edge, issue) for edge, _, issue in bench.issues}
    assert len(issued) == payload == len(bench.issues)
    load_returns = {}
    for edge, inputs in enumerate(bench.inputs):
        for tag in inputs.load_return:
            if tag is not None:
                load_returns.setdefault(tag, []).append(edge)
    checked = 0
    for consumer, producer_list in sources_of.items():
        for producer in producer_list:
            if producer is None:
                continue
            producer_edge, producer_issue = issued[producer]
            latency = latency_of[producer]
            if latency == 0:
                returned = min(edge for edge in load_returns[producer_issue.dst_tag] if edge >= producer_edge)
                earliest = returned + 4
            elif latency == 1 and queue_of[producer] == queue_of[consumer]:
                earliest = producer_edge + 1
            else:
                earliest = producer_edge + latency + 1
            assert issued[consumer][0] >= earliest, (consumer, producer)
            checked += 1
    assert checked > 1000
    assert bench.model.count == 0
    assert bench.rename.queue_credits == [QUEUE_DEPTH] * QUEUES
    assert bench.rename.rob_credits == ROB_DEPTH
