from collections import deque
from dataclasses import dataclass

from window_model import (
    DISPATCH_WIDTH,
    LOAD_PORTS,
    QUEUES,
    SOURCES,
    TAGS,
    Completion,
    CycleInputs,
    DispatchSlot,
)

ARCHITECTURAL_REGISTERS = 32


class Rename:
    """Register map, free list and credit counters of a rename stage."""

    def __init__(self, reuse_delay=4):
        self.reuse_delay = reuse_delay
        self.map = list(range(ARCHITECTURAL_REGISTERS))
        self.free = deque(range(ARCHITECTURAL_REGISTERS, TAGS))
        self.freed = deque()
        self.queue_credits = [0] * QUEUES
        self.rob_credits = 0

    def receive(self, outputs, edge):
        if outputs.credit_reset:
            self.queue_credits = [0] * QUEUES
            self.rob_credits = 0
            return
        for queue in range(QUEUES):
            self.queue_credits[queue] += outputs.credit_queue[queue]
        self.rob_credits += outputs.credit_rob
        for valid, tag in zip(outputs.retire_valid, outputs.retire_tag):
            if valid:
                self.freed.append((edge + self.reuse_delay, tag))
        while self.freed and self.freed[0][0] <= edge:
            self.free.append(self.freed.popleft()[1])

    def has_credit(self, queue, rob=1):
        return self.queue_credits[queue] > 0 and self.rob_credits >= rob

    def take_credit(self, queue):
        if queue < QUEUES:
            self.queue_credits[queue] -= 1
        self.rob_credits -= 1

    def rename(self, queue, sources=(), destination=None, latency=1, payload=0):
        src_tag = [0] * SOURCES
        src_valid = [False] * SOURCES
        for position, register in enumerate(sources):
            src_tag[position] = self.map[register]
            src_valid[position] = True
        slot = DispatchSlot(queue=queue, src_tag=tuple(src_tag), src_valid=tuple(src_valid),
                            latency=latency, payload=payload)
        if destination is not None:
            slot.dst_tag = self.free.popleft()
            slot.dst_valid = True
            slot.prev_tag = self.map[destination]
            self.map[destination] = slot.dst_tag
        return slot


@dataclass
class Plan:
    completion_delay: int = 1  # edges from the issue sample to the completion sample
    load_return_delay: int = None
    exception: bool = False
    record: int = 0
    manual: bool = False  # completed by hand


class Execution:
    """Completes issued operations on their own port, one per port per cycle."""

    def __init__(self, planner):
        self.planner = planner
        self.completions = [dict() for _ in range(QUEUES)]
        self.load_returns = {}
        self.issued = []  # (edge, port, issue port values)

    def observe(self, outputs, edge):
        for port, issue in enumerate(outputs.issue):
            if not issue.valid:
                continue
            self.issued.append((edge, port, issue))
            plan = self.planner(port, issue, edge)
            if plan.manual:
                continue
            earliest = edge + plan.completion_delay
            if plan.load_return_delay is not None and issue.dst_valid:
                returned = self.add_load_return(edge + plan.load_return_delay, issue.dst_tag)
                earliest = max(earliest, returned)
            self.add_completion(earliest, port, Completion(issue.rob_index, plan.exception, plan.record))

    def add_load_return(self, edge, tag):
        while len(self.load_returns.get(edge, [])) >= LOAD_PORTS:
            edge += 1
        self.load_returns.setdefault(edge, []).append(tag)
        return edge

    def add_completion(self, edge, port, completion):
        while edge in self.completions[port]:
            edge += 1
        self.completions[port][edge] = completion
        return edge

    def fill(self, inputs, edge):
        for port in range(QUEUES):
            completion = self.completions[port].pop(edge, None)
            if completion is not None:
                inputs.completion[port] = completion
        for position, tag in enumerate(self.load_returns.pop(edge, [])):
            inputs.load_return[position] = tag
        return inputs

    def idle(self):
        return not self.load_returns and not any(self.completions)


def group_inputs(slots):
    inputs = CycleInputs()
    if len(slots) > DISPATCH_WIDTH:
        raise ValueError("more than four slots in one group")
    for position, slot in enumerate(slots):
        inputs.dispatch[position] = slot
    return inputs
