#!/usr/bin/env python3
import argparse
import heapq
import random
import sys
from dataclasses import dataclass
from pathlib import Path

from traffic import ARCHITECTURAL_REGISTERS, Execution, Plan, Rename, group_inputs
from vector_format import (
    EXPECT_DIGITS,
    STIM_DIGITS,
    expect_word,
    first_mismatch,
    format_line,
    replay,
    stim_inputs,
    stim_word,
    write_vectors,
)
from window_model import QUEUES, Completion, CycleInputs, WindowModel

SEED = 850
SETTLE_CYCLES = 40
QUEUE_LIMIT = 24
ROB_LIMIT = 100

# An entry counts as held until this many cycles after it is seen to leave,
# so the stimulus never relies on how soon a credit comes back.
RELEASE_MARGIN = 8
ROB_RELEASE = -1


class StimulusError(Exception):
    pass


# OCCUPANCY AUDIT

def split_group(dispatch):
    kept = []
    dropped = []
    used = set()
    for slot in dispatch:
        if slot is None:
            continue
        if dropped or slot.queue >= QUEUES or slot.queue in used:
            dropped.append(slot)
        else:
            used.add(slot.queue)
            kept.append(slot)
    return kept, dropped


class Occupancy:
    def __init__(self, strict=True):
        self.strict = strict
        self.queue = [0] * QUEUES
        self.rob = 0
        self.releases = []
        self.peak_queue = 0
        self.peak_rob = 0
        self.conflict_lines = []

    def advance(self, edge):
        while self.releases and self.releases[0][0] <= edge:
            _, queue = heapq.heappop(self.releases)
            if queue == ROB_RELEASE:
                self.rob -= 1
            else:
                self.queue[queue] -= 1

    def fits(self, queues):
        if self.rob + len(queues) > ROB_LIMIT:
            return False
        return all(self.queue[queue] < QUEUE_LIMIT for queue in queues)

    def record(self, edge, inputs, outputs, retired):
        kept, dropped = split_group(inputs.dispatch)
        if (kept or dropped) and edge < SETTLE_CYCLES:
            raise StimulusError(f"line {edge}: dispatch before every credit can have returned")
        if dropped:
            self.conflict_lines.append(edge)
        for slot in kept + dropped:
            self.rob += 1
            if slot.queue < QUEUES:
                self.queue[slot.queue] += 1
        for slot in dropped:
            if slot.queue < QUEUES:
                self._release(edge, slot.queue)
            self._release(edge, ROB_RELEASE)
        for port, issue in enumerate(outputs.issue):
            if issue.valid:
                self._release(edge, port)
        for _ in range(retired):
            self._release(edge, ROB_RELEASE)
        for queue in range(QUEUES):
            if self.queue[queue] > QUEUE_LIMIT and self.strict:
                raise StimulusError(f"line {edge}: queue {queue} may hold {self.queue[queue]} operations")
        if self.rob > ROB_LIMIT and self.strict:
            raise StimulusError(f"line {edge}: the reorder buffer may hold {self.rob} operations")
        self.peak_queue = max(self.peak_queue, *self.queue)
        self.peak_rob = max(self.peak_rob, self.rob)

    def _release(self, edge, queue):
        heapq.heappush(self.releases, (edge + RELEASE_MARGIN, queue))


def audit(stim_words):
    model = WindowModel()
    occupancy = Occupancy()
    exception_lines = []
    for edge, word in enumerate(stim_words):
        inputs = stim_inputs(word)
        occupancy.advance(edge)
        before = model.retired
        outputs = model.step(inputs)
        occupancy.record(edge, inputs, outputs, model.retired - before)
        if any(completion is not None and completion.exception for completion in inputs.completion):
            exception_lines.append(edge)
    return {
        "cycles": len(stim_words),
        "peak_queue": occupancy.peak_queue,
        "peak_rob": occupancy.peak_rob,
        "conflict_lines": occupancy.conflict_lines,
        "exception_lines": exception_lines,
    }


# DIRECTED BENCH

@dataclass
class Behaviour:
    completion_delay: int = 1
    load_return_delay: int = None
    load_return_edge: int = None
    exception: bool = False


class DirectedBench:
    def __init__(self, seed, strict=True):
        self.random = random.Random(seed)
        self.model = WindowModel()
        self.rename = Rename(reuse_delay=RELEASE_MARGIN)
        self.execution = Execution(self._plan)
        self.occupancy = Occupancy(strict)
        self.behaviours = {}
        self.payloads = set()
        self.edge = 0
        self.stim = []
        self.expect = []
        self.sent = []
        self.issued = {}
        self.sections = []
        self.counts = dict(dispatched=0, issued=0, retired=0, load_returns=0, completions=0, exceptions=0)

    def _plan(self, port, issue, edge):
        behaviour = self.behaviours[issue.payload]
        if behaviour.load_return_edge is None:
            return Plan(
                completion_delay=behaviour.completion_delay,
                load_return_delay=behaviour.load_return_delay,
                exception=behaviour.exception,
                record=self.random.getrandbits(64),
            )
        returned = self.execution.add_load_return(max(behaviour.load_return_edge, edge + 1), issue.dst_tag)
        completion = Completion(issue.rob_index, behaviour.exception, self.random.getrandbits(64))
        self.execution.add_completion(max(edge + behaviour.completion_delay, returned), port, completion)
        return Plan(manual=True)

    # OPERATIONS

    def op(self, queue, sources=(), destination=None, latency=1, **behaviour):
        payload = self.random.getrandbits(92)
        while payload in self.payloads:
            payload = self.random.getrandbits(92)
        self.payloads.add(payload)
        if latency == 0 and destination is not None and "load_return_delay" not in behaviour \
                and "load_return_edge" not in behaviour:
            behaviour["load_return_delay"] = self.random.randint(2, 8)
        if "completion_delay" not in behaviour:
            behaviour["completion_delay"] = max(latency, 1) + self.random.randint(0, 2)
        if behaviour.get("load_return_delay") is not None:
            behaviour["completion_delay"] = max(behaviour["completion_delay"], behaviour["load_return_delay"])
        self.behaviours[payload] = Behaviour(**behaviour)
        return self.rename.rename(queue, sources, destination, latency, payload)

    def register(self):
        return self.random.randrange(ARCHITECTURAL_REGISTERS)

    # CYCLES

    def cycle(self, slots=(), load_returns=()):
        self.occupancy.advance(self.edge)
        slots = list(slots)
        for slot in slots:
            self.rename.take_credit(slot.queue)
        if min(self.rename.queue_credits) < 0 or self.rename.rob_credits < 0:
            raise StimulusError(f"line {self.edge}: dispatch without a credit")
        self.sent += [(self.edge, slot) for slot in slots]
        inputs = group_inputs(slots)
        self.execution.fill(inputs, self.edge)
        for tag in load_returns:
            position = inputs.load_return.index(None)
            inputs.load_return[position] = tag
        before = self.model.retired
        outputs = self.model.step(inputs)
        self.rename.receive(outputs, self.edge)
        self.execution.observe(outputs, self.edge)
        self.occupancy.record(self.edge, inputs, outputs, self.model.retired - before)
        self._count(inputs, outputs, self.model.retired - before)
        self.stim.append(stim_word(inputs))
        self.expect.append(expect_word(outputs))
        for port, issue in enumerate(outputs.issue):
            if issue.valid:
                self.issued[issue.payload] = self.edge
        self.edge += 1
        return outputs

    def _count(self, inputs, outputs, retired):
        counts = self.counts
        counts["dispatched"] += sum(slot is not None for slot in inputs.dispatch)
        counts["issued"] += sum(issue.valid for issue in outputs.issue)
        counts["retired"] += retired
        counts["load_returns"] += sum(tag is not None for tag in inputs.load_return)
        for completion in inputs.completion:
            if completion is not None:
                counts["completions"] += 1
                counts["exceptions"] += completion.exception

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def send(self, slots):
        self.occupancy.advance(self.edge)
        if not self.occupancy.fits([slot.queue for slot in slots if slot.queue < QUEUES]):
            raise StimulusError(f"line {self.edge}: directed group does not fit the credit margin")
        return self.cycle(slots)

    def settle(self, limit=300):
        start = self.edge
        while self.occupancy.rob or any(self.occupancy.queue) or not self.execution.idle():
            if self.edge - start > limit:
                raise StimulusError(f"line {self.edge}: the window does not drain")
            self.cycle()

    # SECTIONS

    def independent_operations(self):
        for queue in range(QUEUES):
            self.send([self.op(queue, destination=self.register())])
            self.idle(2)
        self.idle(8)
        for group in ((0, 1, 2, 3), (4, 5, 0, 1), (2, 3, 4, 5), (5, 3, 1)):
            self.send([self.op(queue, destination=self.register(), latency=1 + queue % 3) for queue in group])
        self.send([self.op(2), self.op(3, destination=self.register(), latency=3)])
        self.idle(12)
        queue = 0
        for _ in range(30):
            slots = []
            for _ in range(4):
                destination = self.register() if self.random.random() < 0.8 else None
                slots.append(self.op(queue, destination=destination, latency=self.random.randint(1, 3)))
                queue = (queue + 1) % QUEUES
            self.send(slots)
        self.settle()

    def dependence_chains(self):
        for latency in (1, 2, 3):
            register = self.register()
            self.send([self.op(0, destination=register, latency=latency)])
            for _ in range(4):
                self.send([self.op(0, sources=[register], destination=register, latency=latency)])
            self.idle(24)
        for latency in (1, 2, 3):
            first, second = 1, 2
            self.send([
                self.op(1, destination=first, latency=latency),
                self.op(2, sources=[first], destination=second, latency=latency),
                self.op(3, sources=[second], destination=first, latency=latency),
                self.op(4, sources=[first, second], destination=second, latency=latency),
            ])
            self.send([self.op(5, sources=[second], destination=3, latency=latency)])
            self.idle(24)
        self.settle()

    def load_released(self, queue, latencies, destinations=None):
        load_register = 20
        self.send([self.op(5, destination=load_register, latency=0, load_return_edge=self.edge + 12)])
        for position, latency in enumerate(latencies):
            destination = 21 + position if destinations is None or position in destinations else None
            self.send([self.op(queue, sources=[load_register], destination=destination, latency=latency)])
        self.idle(24)

    def latency_pairs(self):
        for latency in (1, 2, 3):
            for consumer_queue in (0, 3):
                self.send([
                    self.op(5, destination=20, latency=0, load_return_edge=self.edge + 12),
                    self.op(0, sources=[20], destination=21, latency=latency),
                ])
                self.send([self.op(consumer_queue, sources=[21], destination=22)])
                self.idle(22)
        self.load_released(2, [2, 1, 3, 1])
        self.load_released(2, [3, 2, 0])
        self.load_released(1, [2, 1, 3, 1], destinations={0, 1, 2})
        self.load_released(4, [3, 1, 1, 2, 1])
        self.settle()

    def same_group(self):
        self.send([
            self.op(0, destination=6, latency=1),
            self.op(1, sources=[6], destination=7, latency=2),
            self.op(2, sources=[7, 6], destination=8, latency=1),
            self.op(3, sources=[8, 9]),
        ])
        self.idle(14)
        silent = self.op(4, latency=1)
        silent.dst_tag = self.rename.map[10]
        reader = self.op(5, sources=[10], destination=11)
        self.send([silent, reader, self.op(0, sources=[11])])
        self.idle(14)
        self.send([self.op(1, sources=[12]), self.op(2, destination=12, latency=3), self.op(3, sources=[12])])
        self.idle(14)
        self.settle()

    def spine_during_dispatch(self):
        for latency in (1, 2, 3):
            for offset in range(7):
                start = self.edge
                producers = [self.op(2, destination=14, latency=latency)]
                if offset:
                    producers.insert(0, self.op(0, destination=13, latency=latency))
                consumers = [self.op(3, sources=[14], destination=16)]
                if offset:
                    consumers.insert(0, self.op(0, sources=[13], destination=15))
                if offset == 0:
                    self.send(producers + consumers)
                else:
                    self.send(producers)
                    while self.edge < start + offset:
                        self.cycle()
                    self.send(consumers)
                while self.edge < start + 16:
                    self.cycle()
        self.settle()

    def load_returns_during_dispatch(self):
        start = self.edge
        load = self.op(5, destination=17, latency=0, load_return_edge=start + 20, completion_delay=1)
        self.send([load])
        held = self.rename.map[17]
        queues = [0, 1, 2, 3, 4, 0, 1, 2]
        for position, edge in enumerate(range(start + 15, start + 23)):
            while self.edge < edge:
                self.cycle()
            slot = self.op(queues[position], sources=[17], destination=18 + position % 2)
            if position == 0:
                slot.src_tag = (slot.src_tag[0], held, held)
            self.send([slot])
        self.idle(12)

        start = self.edge
        self.send([
            self.op(0, destination=24, latency=0, load_return_delay=3, completion_delay=3),
            self.op(1, destination=25, latency=0, load_return_delay=2, completion_delay=7),
            self.op(2, destination=26, latency=0, load_return_delay=2, completion_delay=2),
            self.op(3, latency=0, completion_delay=2),
        ])
        self.send([
            self.op(4, sources=[24, 25], destination=27),
            self.op(5, sources=[26], destination=28, latency=2),
            self.op(0, sources=[24, 25, 26], latency=3),
        ])
        self.idle(20)
        spare = self.rename.free[-1]
        self.cycle(load_returns=[spare])
        self.send([self.op(1, sources=[24])])
        self.idle(10)
        self.settle()

    def issue_burst(self):
        load = self.op(0, destination=30, latency=0, load_return_edge=self.edge + 40, completion_delay=1)
        self.send([load])
        queue = 0
        for _ in range(24):
            slots = []
            for _ in range(4):
                slots.append(self.op(queue, sources=[30], destination=self.register() % 28))
                queue = (queue + 1) % QUEUES
            self.send(slots)
        self.settle()

    def random_traffic(self, cycles):
        for _ in range(cycles):
            slots = []
            queues = self.random.sample(range(QUEUES), self.random.choice([0, 1, 2, 3, 4, 4, 4]))
            for queue in queues:
                if not self.occupancy.fits([slot.queue for slot in slots] + [queue]):
                    continue
                if len(self.rename.free) < 16:
                    continue
                latency = self.random.choice([0, 1, 1, 2, 3])
                sources = self.random.sample(range(ARCHITECTURAL_REGISTERS), self.random.randint(0, 3))
                destination = self.register() if self.random.random() < 0.85 else None
                behaviour = {}
                if latency == 0 and destination is not None:
                    delay = self.random.randint(1, 14)
                    behaviour = dict(load_return_delay=delay, completion_delay=delay + self.random.randint(0, 3))
                else:
                    behaviour = dict(completion_delay=self.random.randint(1, 6))
                slots.append(self.op(queue, sources, destination, latency, **behaviour))
            self.cycle(slots)
        self.settle()

    def exceptions(self):
        self.send([self.op(0, destination=1), self.op(1, destination=2, latency=2)])
        self.send([self.op(2, sources=[1], destination=3, exception=True, completion_delay=2)])
        self.send([self.op(3, sources=[3], destination=4), self.op(4, destination=5, latency=0)])
        self.idle(4)
        self.send([self.op(5, destination=6, latency=3, exception=True)])
        for _ in range(6):
            queues = self.random.sample(range(QUEUES), 4)
            self.send([self.op(queue, sources=[self.register()], destination=self.register(),
                               latency=self.random.randint(1, 3)) for queue in queues])
        self.idle(24)

    def conflicts(self):
        groups = [
            [self.op(0, destination=7), self.op(1), self.op(0, destination=8), self.op(2, destination=9)],
            [self.op(3, sources=[8, 9]), self.op(6, destination=10), self.op(4)],
            [self.op(7, destination=11)],
            [self.op(5, sources=[10, 11]), self.op(1), self.op(2), self.op(1)],
        ]
        for slots in groups:
            self.send(slots)
        self.idle(16)


SECTIONS = [
    ("credit settling", lambda bench: bench.idle(SETTLE_CYCLES)),
    ("independent operations", DirectedBench.independent_operations),
    ("dependence chains", DirectedBench.dependence_chains),
    ("latency pairs and broadcast slots", DirectedBench.latency_pairs),
    ("same-group dependences", DirectedBench.same_group),
    ("spine during dispatch", DirectedBench.spine_during_dispatch),
    ("load returns", DirectedBench.load_returns_during_dispatch),
    ("issue burst", DirectedBench.issue_burst),
    ("mixed traffic", lambda bench: bench.random_traffic(1200)),
    ("exceptions", DirectedBench.exceptions),
    ("dispatch conflicts", DirectedBench.conflicts),
]


def generate(seed):
    bench = DirectedBench(seed)
    for name, section in SECTIONS:
        bench.sections.append((name, bench.edge))
        section(bench)
    return bench


# BAD CASES

def overfull_queue_case():
    bench = DirectedBench(SEED, strict=False)
    bench.idle(SETTLE_CYCLES)
    bench.cycle([bench.op(1, destination=1, latency=0, load_return_edge=10 ** 6)])
    for _ in range(QUEUE_LIMIT + 1):
        bench.cycle([bench.op(0, sources=[1])])
    bench.idle(8)
    return bench.stim


def late_load_return_case():
    words = [stim_word(CycleInputs()) for _ in range(SETTLE_CYCLES + 12)]
    rename = Rename()
    load = group_inputs([rename.rename(0, destination=1, latency=0, payload=1)])
    words[SETTLE_CYCLES] = stim_word(load)
    completion = CycleInputs()
    completion.completion[0] = Completion(rob_index=0)
    words[SETTLE_CYCLES + 8] = stim_word(completion)
    load_return = CycleInputs()
    load_return.load_return[0] = load.dispatch[0].dst_tag
    words[SETTLE_CYCLES + 9] = stim_word(load_return)
    return words


def write_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    overfull = overfull_queue_case()
    write_vectors(folder / "overfull_queue.stim", overfull, STIM_DIGITS)
    write_vectors(folder / "late_load_return.stim", late_load_return_case(), STIM_DIGITS)
    flipped = replay(overfull)
    issue_line = next(number for number, word in enumerate(flipped) if word >> 828)
    flipped[issue_line] ^= 1 << 300
    write_vectors(folder / "flipped_bit.expect", flipped, EXPECT_DIGITS)
    with open(folder / "short_line.stim", "w") as handle:
        handle.write(format_line(0, STIM_DIGITS) + "\n")
        handle.write(format_line(0, STIM_DIGITS)[1:] + "\n")
        handle.write(format_line(0, STIM_DIGITS) + "\n")


# COMMAND LINE

def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the directed vectors of instruction_window.")
    parser.add_argument("output", type=Path, help="folder for directed.stim and directed.expect")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--cases", type=Path, help="also write the bad inputs of the vector checks here")
    options = parser.parse_args(arguments)

    bench = generate(options.seed)
    replayed = replay(bench.stim)
    mismatch = first_mismatch(bench.expect, replayed)
    if mismatch is not None:
        raise StimulusError(f"replay differs at line {mismatch[0]}: {', '.join(mismatch[1])}")
    summary = audit(bench.stim)

    # The line format leaves no room for a header, so tb/vectors/README.rst
    # states that these two files are generated here.
    options.output.mkdir(parents=True, exist_ok=True)
    write_vectors(options.output / "directed.stim", bench.stim, STIM_DIGITS)
    write_vectors(options.output / "directed.expect", bench.expect, EXPECT_DIGITS)
    if options.cases is not None:
        write_cases(options.cases)

    counts = bench.counts
    print(f"cycles {len(bench.stim)}, dispatched {counts['dispatched']}, issued {counts['issued']}, "
          f"retired {counts['retired']}, completions {counts['completions']}, "
          f"exceptions {counts['exceptions']}, load returns {counts['load_returns']}")
    print(f"peak queue {summary['peak_queue']}, peak reorder buffer {summary['peak_rob']}, "
          f"conflict lines {summary['conflict_lines']}")
    for name, line in bench.sections:
        print(f"line {line:5d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
