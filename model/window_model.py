from dataclasses import dataclass, field, replace

QUEUES = 6
QUEUE_DEPTH = 32
ROB_DEPTH = 128
DISPATCH_WIDTH = 4
RETIRE_WIDTH = 4
LOAD_PORTS = 2
SOURCES = 3
TAGS = 256
ROB_CREDITS_PER_CYCLE = 4

# REGISTER MAP
ID = 0x000
APB_STATUS = 0x004
SCRATCH = 0x008
CONTROL = 0x100
COMMAND = 0x104
STATUS = 0x108
EXCEPTION = 0x10C
RECORD_SEL = 0x110
RECORD_LOW = 0x114
RECORD_HIGH = 0x118

ID_VALUE = 0x49570100
CORE_REGISTERS = (CONTROL, COMMAND, STATUS, EXCEPTION, RECORD_SEL, RECORD_LOW, RECORD_HIGH)
ALL_BITS = 0xFFFFFFFF


class RuleViolation(Exception):
    """The environment broke a rule that the window does not have to survive."""


# PORT VALUES

@dataclass
class DispatchSlot:
    queue: int
    src_tag: tuple = (0, 0, 0)
    src_valid: tuple = (False, False, False)
    dst_tag: int = 0
    dst_valid: bool = False
    prev_tag: int = 0
    latency: int = 1
    payload: int = 0


@dataclass
class Completion:
    rob_index: int
    exception: bool = False
    record: int = 0


@dataclass
class CycleInputs:
    dispatch: list = field(default_factory=lambda: [None] * DISPATCH_WIDTH)
    completion: list = field(default_factory=lambda: [None] * QUEUES)
    load_return: list = field(default_factory=lambda: [None] * LOAD_PORTS)


@dataclass
class IssuePort:
    valid: bool = False
    payload: int = 0
    src_tag: tuple = (0, 0, 0)
    dst_tag: int = 0
    dst_valid: bool = False
    rob_index: int = 0


@dataclass
class CycleOutputs:
    issue: list
    retire_valid: list
    retire_tag: list
    credit_queue: list
    credit_rob: int
    credit_reset: bool


@dataclass
class ApbResponse:
    data: int
    error: bool
    defined: int = ALL_BITS  # data bits that the specification fixes


# INTERNAL STATE

@dataclass
class Operation:
    slot: DispatchSlot
    rob_index: int
    ready: list
    marked: bool = False  # passed over for its broadcast slot

    @property
    def queue(self):
        return self.slot.queue

    @property
    def broadcasts(self):
        return self.slot.dst_valid and 1 <= self.slot.latency <= 3

    def wake(self, tags):
        for source in range(SOURCES):
            if self.slot.src_tag[source] in tags:
                self.ready[source] = True


@dataclass
class RobEntry:
    queue: int
    dst_tag: int
    dst_valid: bool
    prev_tag: int
    is_load: bool
    issue_edge: int = None  # edge at which execution samples the issue
    done: bool = False
    exception: bool = False
    completed_by: int = 0
    load_returned: bool = False


def idle_inputs():
    return CycleInputs()


class WindowModel:
    def __init__(self, strict=True):
        self.strict = strict
        self.scratch = 0
        self.records = [dict() for _ in range(QUEUES)]
        self.in_reset = False
        self._clear_core()

    # RESETS

    def reset(self):
        self.begin_reset()
        self.end_reset()

    def begin_reset(self):
        self.in_reset = True
        self._clear_core()

    def end_reset(self):
        self._clear_core()
        self.in_reset = False

    def apb_reset(self):
        self.scratch = 0

    def _clear_core(self):
        self.edge = 0
        self.retired = 0
        self.dispatch_register = [None] * DISPATCH_WIDTH
        self.dispatch_stage = []
        self.partition_input = []
        self.queues = [[] for _ in range(QUEUES)]
        self.leaving = [None] * QUEUES
        self.issue_out = [IssuePort() for _ in range(QUEUES)]
        self.broadcast_slots = [dict() for _ in range(QUEUES)]
        self.load_return_registers = [None] * LOAD_PORTS
        self.completion_registers = [None] * QUEUES
        self.rob = [None] * ROB_DEPTH
        self.head = 0
        self.count = 0
        self.busy = [False] * TAGS
        self.retire_valid_out = [False] * RETIRE_WIDTH
        self.retire_tag_out = [0] * RETIRE_WIDTH
        self.hold_issue = False
        self.flush_busy = False
        self.flush_request = False
        self.dispatch_error = False
        self.completion_error = False
        self.record_select = 0

        # Credits go out at the earliest edge the rules allow, so the first
        # ones are already sampled at edge 0.
        self.queue_pending = [QUEUE_DEPTH - 1] * QUEUES
        self.rob_pending = ROB_DEPTH - ROB_CREDITS_PER_CYCLE
        self.credit_queue_out = [True] * QUEUES
        self.credit_rob_out = ROB_CREDITS_PER_CYCLE
        self.credits_returned_queue = [1] * QUEUES
        self.credits_returned_rob = ROB_CREDITS_PER_CYCLE

    # CORE CLOCK

    def step(self, inputs=None):
        if inputs is None:
            inputs = idle_inputs()
        if self.in_reset:
            return self._reset_outputs()
        outputs = self._outputs()
        cycle = self.edge - 1

        spine = self._spine(cycle)
        winners, own_wake = self._select(cycle)
        kept, dropped = self._dispatch(spine)
        retired = self._retire()
        flush_clear = self._flush_ready()

        queue_added = [0] * QUEUES
        rob_added = 0

        # Completions
        for port, completion in enumerate(self.completion_registers):
            if completion is not None:
                self._complete(port, completion, cycle)

        # Queues
        for queue in range(QUEUES):
            entries = self.queues[queue]
            occupied = len(entries)
            winner = winners[queue]
            if winner is not None:
                entries.remove(winner)
                queue_added[queue] += 1
                self.rob[winner.rob_index].issue_edge = self.edge + 2
            tags = spine | own_wake[queue]
            for entry in entries:
                entry.wake(tags)
            for operation in self.partition_input:
                if operation.queue != queue:
                    continue
                if occupied >= QUEUE_DEPTH:
                    self._violation(f"queue {queue} written while full")
                operation.wake(tags)
                entries.append(operation)

        # Dispatch pipeline
        for operation in self.dispatch_stage:
            operation.wake(spine)
        self.partition_input = self.dispatch_stage
        self.dispatch_stage = kept
        self.dispatch_register = list(inputs.dispatch)
        for slot in dropped:
            if slot.queue < QUEUES:
                queue_added[slot.queue] += 1
            rob_added += 1

        # Busy table
        for tag in spine:
            self.busy[tag] = False
        for operation in kept:
            if operation.slot.dst_valid:
                self.busy[operation.slot.dst_tag] = True

        # Reorder buffer
        retired_entries = [self.rob[index] for index in retired]
        for index in retired:
            self.rob[index] = None
            self.head = (self.head + 1) % ROB_DEPTH
            self.count -= 1
        rob_added += len(retired)
        self.retired += len(retired)
        for operation in kept:
            slot = operation.slot
            self.rob[operation.rob_index] = RobEntry(
                queue=slot.queue,
                dst_tag=slot.dst_tag,
                dst_valid=slot.dst_valid,
                prev_tag=slot.prev_tag,
                is_load=slot.latency == 0 and slot.dst_valid,
            )
            self.count += 1

        # Issue registers
        for queue in range(QUEUES):
            operation = self.leaving[queue]
            if operation is None:
                self.issue_out[queue].valid = False
            else:
                slot = operation.slot
                self.issue_out[queue] = IssuePort(
                    valid=True,
                    payload=slot.payload,
                    src_tag=tuple(slot.src_tag),
                    dst_tag=slot.dst_tag,
                    dst_valid=slot.dst_valid,
                    rob_index=operation.rob_index,
                )
            self.leaving[queue] = winners[queue]

        # Retire registers
        for position in range(RETIRE_WIDTH):
            entry_valid = False
            if position < len(retired_entries):
                entry = retired_entries[position]
                if entry.dst_valid:
                    entry_valid = True
                    self.retire_tag_out[position] = entry.prev_tag
            self.retire_valid_out[position] = entry_valid

        # Flush
        if flush_clear:
            for queue in range(QUEUES):
                queue_added[queue] += len(self.queues[queue])
                self.queues[queue] = []
                self.broadcast_slots[queue] = {}
            rob_added += self.count
            self.rob = [None] * ROB_DEPTH
            self.head = 0
            self.count = 0
            self.busy = [False] * TAGS
            self.flush_busy = False
        elif self.flush_request:
            self.flush_busy = True
        self.flush_request = False

        # Credits
        for queue in range(QUEUES):
            self.queue_pending[queue] += queue_added[queue]
            credit = self.queue_pending[queue] > 0
            self.queue_pending[queue] -= credit
            self.credit_queue_out[queue] = credit
            self.credits_returned_queue[queue] += credit
        self.rob_pending += rob_added
        self.credit_rob_out = min(self.rob_pending, ROB_CREDITS_PER_CYCLE)
        self.rob_pending -= self.credit_rob_out
        self.credits_returned_rob += self.credit_rob_out

        # Input registers
        self.load_return_registers = list(inputs.load_return)
        self.completion_registers = list(inputs.completion)
        self._note_load_returns()

        self.edge += 1
        return outputs

    def _spine(self, cycle):
        tags = set()
        for slots in self.broadcast_slots:
            tag = slots.pop(cycle, None)
            if tag is not None:
                tags.add(tag)
        for tag in self.load_return_registers:
            if tag is not None:
                tags.add(tag)
        return tags

    def _select(self, cycle):
        winners = [None] * QUEUES
        own_wake = [set() for _ in range(QUEUES)]
        if self.hold_issue or self.flush_busy:
            return winners, own_wake
        for queue in range(QUEUES):
            slots = self.broadcast_slots[queue]
            passed = []
            winner = None
            held_back = False
            for entry in self.queues[queue]:
                if not all(entry.ready):
                    continue
                if entry.broadcasts and cycle + entry.slot.latency in slots:
                    passed.append(entry)
                    if entry.marked and winner is None:
                        held_back = True
                    continue
                if winner is None and not held_back:
                    winner = entry
            for entry in passed:
                entry.marked = True
            if winner is None:
                continue
            winners[queue] = winner
            if winner.broadcasts:
                slots[cycle + winner.slot.latency] = winner.slot.dst_tag
                if winner.slot.latency == 1:
                    own_wake[queue].add(winner.slot.dst_tag)
        return winners, own_wake

    def _dispatch(self, spine):
        valid = [slot for slot in self.dispatch_register if slot is not None]
        if self.flush_busy:
            if valid:
                self.dispatch_error = True
            return [], valid
        kept_slots = []
        dropped = []
        used = set()
        for slot in valid:
            if dropped or slot.queue >= QUEUES or slot.queue in used:
                dropped.append(slot)
            else:
                used.add(slot.queue)
                kept_slots.append(slot)
        if dropped:
            self.dispatch_error = True

        leaving_rob = self._retire_count()
        if self.count - leaving_rob + len(kept_slots) > ROB_DEPTH:
            self._violation("reorder buffer allocated while full")
        kept = []
        group_destinations = set()
        index = (self.head + self.count) % ROB_DEPTH
        for slot in kept_slots:
            ready = []
            for source in range(SOURCES):
                tag = slot.src_tag[source]
                if not slot.src_valid[source]:
                    ready.append(True)
                elif tag in group_destinations:
                    ready.append(False)
                else:
                    ready.append(not self.busy[tag] or tag in spine)
            kept.append(Operation(slot=slot, rob_index=index, ready=ready))
            index = (index + 1) % ROB_DEPTH
            if slot.dst_valid:
                group_destinations.add(slot.dst_tag)
        return kept, dropped

    def _retire_count(self):
        count = 0
        index = self.head
        while count < RETIRE_WIDTH:
            entry = self.rob[index]
            if entry is None or not entry.done or entry.exception:
                break
            count += 1
            index = (index + 1) % ROB_DEPTH
        return count

    def _retire(self):
        count = self._retire_count()
        return [(self.head + offset) % ROB_DEPTH for offset in range(count)]

    def _flush_ready(self):
        if not self.flush_busy or self.dispatch_stage or self.partition_input:
            return False
        for entry in self.rob:
            if entry is not None and entry.issue_edge is not None and not entry.done:
                return False
        return True

    def _complete(self, port, completion, cycle):
        index = completion.rob_index
        entry = self.rob[index]
        if entry is None:
            self.completion_error = True
            self.records[port][index] = None
            return
        if entry.queue != port:
            self._violation(f"completion of entry {index} on port {port}, issued on port {entry.queue}")
        if entry.done:
            self._violation(f"second completion of entry {index}")
        if entry.issue_edge is None or cycle < entry.issue_edge:
            self._violation(f"completion of entry {index} before its issue")
        if entry.is_load and not entry.load_returned:
            self._violation(f"completion of load {index} before its load return")
        entry.done = True
        entry.exception = completion.exception
        entry.completed_by = port
        self.records[port][index] = completion.record

    def _note_load_returns(self):
        tags = {tag for tag in self.load_return_registers if tag is not None}
        if not tags:
            return
        sample_edge = self.edge
        for entry in self.rob:
            if entry is None or not entry.is_load or entry.load_returned:
                continue
            if entry.dst_tag in tags and entry.issue_edge is not None and entry.issue_edge <= sample_edge:
                entry.load_returned = True

    def _violation(self, message):
        if self.strict:
            raise RuleViolation(f"edge {self.edge}: {message}")

    def _outputs(self):
        return CycleOutputs(
            issue=[replace(port) for port in self.issue_out],
            retire_valid=list(self.retire_valid_out),
            retire_tag=list(self.retire_tag_out),
            credit_queue=list(self.credit_queue_out),
            credit_rob=self.credit_rob_out,
            credit_reset=False,
        )

    def _reset_outputs(self):
        return CycleOutputs(
            issue=[IssuePort() for _ in range(QUEUES)],
            retire_valid=[False] * RETIRE_WIDTH,
            retire_tag=[0] * RETIRE_WIDTH,
            credit_queue=[False] * QUEUES,
            credit_rob=0,
            credit_reset=True,
        )

    # OBSERVATION

    def queue_occupancy(self, queue):
        return len(self.queues[queue])

    def exception_stop(self):
        entry = self.rob[self.head]
        return self.count > 0 and entry.done and entry.exception

    def credit_totals(self):
        return list(self.credits_returned_queue), self.credits_returned_rob

    # APB

    def apb_read(self, address):
        address &= 0xFFC
        if address == ID:
            return ApbResponse(ID_VALUE, False)
        if address == APB_STATUS:
            return ApbResponse(int(self.in_reset), False)
        if address == SCRATCH:
            return ApbResponse(self.scratch, False)
        if address not in CORE_REGISTERS or self.in_reset:
            return ApbResponse(0, True)
        if address == CONTROL:
            return ApbResponse(int(self.hold_issue), False)
        if address == COMMAND:
            return ApbResponse(0, False)
        if address == STATUS:
            return ApbResponse(self._status(), False)
        if address == EXCEPTION:
            if self.exception_stop():
                entry = self.rob[self.head]
                return ApbResponse(self.head | entry.completed_by << 8 | 1 << 31, False)
            return ApbResponse(0, False, defined=1 << 31)
        if address == RECORD_SEL:
            return ApbResponse(self.record_select, False)
        record = self._selected_record()
        if record is None:
            return ApbResponse(0, False, defined=0)
        if address == RECORD_LOW:
            return ApbResponse(record & ALL_BITS, False)
        return ApbResponse(record >> 32 & ALL_BITS, False)

    def apb_write(self, address, data):
        address &= 0xFFC
        data &= ALL_BITS
        if address == SCRATCH:
            self.scratch = data
            return ApbResponse(0, False)
        if address in (ID, APB_STATUS):
            return ApbResponse(0, False)
        if address not in CORE_REGISTERS or self.in_reset:
            return ApbResponse(0, True)
        if address == CONTROL:
            self.hold_issue = bool(data & 1)
        elif address == COMMAND:
            if data & 1 and not self.flush_busy:
                self.flush_request = True
        elif address == STATUS:
            if data & 1 << 2:
                self.dispatch_error = False
            if data & 1 << 3:
                self.completion_error = False
        elif address == RECORD_SEL:
            self.record_select = data & 0x77F
        return ApbResponse(0, False)

    def _status(self):
        return (
            int(self.flush_busy)
            | int(self.exception_stop()) << 1
            | int(self.dispatch_error) << 2
            | int(self.completion_error) << 3
            | self.head << 8
            | self.count << 16
        )

    def _selected_record(self):
        queue = self.record_select >> 8 & 7
        if queue >= QUEUES:
            return 0
        return self.records[queue].get(self.record_select & 0x7F)
