from window_model import (
    DISPATCH_WIDTH,
    LOAD_PORTS,
    QUEUES,
    RETIRE_WIDTH,
    SOURCES,
    Completion,
    CycleInputs,
    DispatchSlot,
    WindowModel,
)

PAYLOAD_BITS = 92
RECORD_BITS = 64
TAG_BITS = 8
ROB_INDEX_BITS = 7

STIM_BITS = 1024
EXPECT_BITS = 834
STIM_DIGITS = (STIM_BITS + 3) // 4
EXPECT_DIGITS = (EXPECT_BITS + 3) // 4


class VectorFormatError(Exception):
    pass


def pack_slots(values, width):
    word = 0
    for position, value in enumerate(values):
        if value >> width:
            raise VectorFormatError(f"value {value:#x} does not fit in {width} bits")
        word |= value << (position * width)
    return word


def unpack_slots(word, width, count):
    mask = (1 << width) - 1
    return [word >> (position * width) & mask for position in range(count)]


def concatenate(fields):
    word = 0
    for value, width in fields:
        word = word << width | value
    return word


def split(word, widths):
    values = []
    for width in reversed(widths):
        values.append(word & ((1 << width) - 1))
        word >>= width
    return list(reversed(values))


# STIMULUS

def stim_word(inputs):
    slots = [slot or DispatchSlot(queue=0) for slot in inputs.dispatch]
    valid = [int(slot is not None) for slot in inputs.dispatch]
    src_tag = [slot.src_tag[source] for slot in slots for source in range(SOURCES)]
    src_valid = [int(bool(slot.src_valid[source])) for slot in slots for source in range(SOURCES)]
    completions = [completion or Completion(rob_index=0) for completion in inputs.completion]
    returns = [tag or 0 for tag in inputs.load_return]
    fields = [
        (pack_slots(valid, 1), DISPATCH_WIDTH),
        (pack_slots([slot.queue for slot in slots], 3), 3 * DISPATCH_WIDTH),
        (pack_slots(src_tag, TAG_BITS), TAG_BITS * SOURCES * DISPATCH_WIDTH),
        (pack_slots(src_valid, 1), SOURCES * DISPATCH_WIDTH),
        (pack_slots([slot.dst_tag for slot in slots], TAG_BITS), TAG_BITS * DISPATCH_WIDTH),
        (pack_slots([int(slot.dst_valid) for slot in slots], 1), DISPATCH_WIDTH),
        (pack_slots([slot.prev_tag for slot in slots], TAG_BITS), TAG_BITS * DISPATCH_WIDTH),
        (pack_slots([slot.latency for slot in slots], 2), 2 * DISPATCH_WIDTH),
        (pack_slots([slot.payload for slot in slots], PAYLOAD_BITS), PAYLOAD_BITS * DISPATCH_WIDTH),
        (pack_slots([int(completion is not None) for completion in inputs.completion], 1), QUEUES),
        (pack_slots([completion.rob_index for completion in completions], ROB_INDEX_BITS), ROB_INDEX_BITS * QUEUES),
        (pack_slots([int(completion.exception) for completion in completions], 1), QUEUES),
        (pack_slots([completion.record for completion in completions], RECORD_BITS), RECORD_BITS * QUEUES),
        (pack_slots([int(tag is not None) for tag in inputs.load_return], 1), LOAD_PORTS),
        (pack_slots(returns, TAG_BITS), TAG_BITS * LOAD_PORTS),
    ]
    return concatenate(fields)


STIM_WIDTHS = [
    DISPATCH_WIDTH,
    3 * DISPATCH_WIDTH,
    TAG_BITS * SOURCES * DISPATCH_WIDTH,
    SOURCES * DISPATCH_WIDTH,
    TAG_BITS * DISPATCH_WIDTH,
    DISPATCH_WIDTH,
    TAG_BITS * DISPATCH_WIDTH,
    2 * DISPATCH_WIDTH,
    PAYLOAD_BITS * DISPATCH_WIDTH,
    QUEUES,
    ROB_INDEX_BITS * QUEUES,
    QUEUES,
    RECORD_BITS * QUEUES,
    LOAD_PORTS,
    TAG_BITS * LOAD_PORTS,
]


def stim_inputs(word):
    (valid, queue, src_tag, src_valid, dst_tag, dst_valid, prev_tag, latency, payload,
     cmpl_valid, cmpl_index, cmpl_exception, cmpl_record, ldret_valid, ldret_tag) = split(word, STIM_WIDTHS)
    valid = unpack_slots(valid, 1, DISPATCH_WIDTH)
    queue = unpack_slots(queue, 3, DISPATCH_WIDTH)
    src_tag = unpack_slots(src_tag, TAG_BITS, SOURCES * DISPATCH_WIDTH)
    src_valid = unpack_slots(src_valid, 1, SOURCES * DISPATCH_WIDTH)
    dst_tag = unpack_slots(dst_tag, TAG_BITS, DISPATCH_WIDTH)
    dst_valid = unpack_slots(dst_valid, 1, DISPATCH_WIDTH)
    prev_tag = unpack_slots(prev_tag, TAG_BITS, DISPATCH_WIDTH)
    latency = unpack_slots(latency, 2, DISPATCH_WIDTH)
    payload = unpack_slots(payload, PAYLOAD_BITS, DISPATCH_WIDTH)
    inputs = CycleInputs()
    for slot in range(DISPATCH_WIDTH):
        if not valid[slot]:
            continue
        sources = range(SOURCES * slot, SOURCES * slot + SOURCES)
        inputs.dispatch[slot] = DispatchSlot(
            queue=queue[slot],
            src_tag=tuple(src_tag[source] for source in sources),
            src_valid=tuple(bool(src_valid[source]) for source in sources),
            dst_tag=dst_tag[slot],
            dst_valid=bool(dst_valid[slot]),
            prev_tag=prev_tag[slot],
            latency=latency[slot],
            payload=payload[slot],
        )
    cmpl_valid = unpack_slots(cmpl_valid, 1, QUEUES)
    cmpl_index = unpack_slots(cmpl_index, ROB_INDEX_BITS, QUEUES)
    cmpl_exception = unpack_slots(cmpl_exception, 1, QUEUES)
    cmpl_record = unpack_slots(cmpl_record, RECORD_BITS, QUEUES)
    for port in range(QUEUES):
        if cmpl_valid[port]:
            inputs.completion[port] = Completion(
                rob_index=cmpl_index[port],
                exception=bool(cmpl_exception[port]),
                record=cmpl_record[port],
            )
    ldret_valid = unpack_slots(ldret_valid, 1, LOAD_PORTS)
    ldret_tag = unpack_slots(ldret_tag, TAG_BITS, LOAD_PORTS)
    for port in range(LOAD_PORTS):
        if ldret_valid[port]:
            inputs.load_return[port] = ldret_tag[port]
    return inputs


# EXPECTED OUTPUTS

def expect_word(outputs):
    issue = outputs.issue
    src_tag = [port.src_tag[source] for port in issue for source in range(SOURCES)]
    fields = [
        (pack_slots([int(port.valid) for port in issue], 1), QUEUES),
        (pack_slots([port.payload for port in issue], PAYLOAD_BITS), PAYLOAD_BITS * QUEUES),
        (pack_slots(src_tag, TAG_BITS), TAG_BITS * SOURCES * QUEUES),
        (pack_slots([port.dst_tag for port in issue], TAG_BITS), TAG_BITS * QUEUES),
        (pack_slots([int(port.dst_valid) for port in issue], 1), QUEUES),
        (pack_slots([port.rob_index for port in issue], ROB_INDEX_BITS), ROB_INDEX_BITS * QUEUES),
        (pack_slots([int(valid) for valid in outputs.retire_valid], 1), RETIRE_WIDTH),
        (pack_slots(outputs.retire_tag, TAG_BITS), TAG_BITS * RETIRE_WIDTH),
    ]
    return concatenate(fields)


EXPECT_WIDTHS = [
    QUEUES,
    PAYLOAD_BITS * QUEUES,
    TAG_BITS * SOURCES * QUEUES,
    TAG_BITS * QUEUES,
    QUEUES,
    ROB_INDEX_BITS * QUEUES,
    RETIRE_WIDTH,
    TAG_BITS * RETIRE_WIDTH,
]

EXPECT_FIELDS = [
    "issue_valid",
    "issue_payload",
    "issue_src_tag",
    "issue_dst_tag",
    "issue_dst_valid",
    "issue_rob_index",
    "retire_valid",
    "retire_tag",
]


def expect_fields(word):
    return dict(zip(EXPECT_FIELDS, split(word, EXPECT_WIDTHS)))


# FILES

def format_line(word, digits):
    return f"{word:0{digits}x}"


def parse_line(text, digits, bits, where):
    if len(text) != digits:
        raise VectorFormatError(f"{where}: {len(text)} digits, expected {digits}")
    try:
        word = int(text, 16)
    except ValueError:
        raise VectorFormatError(f"{where}: not a hexadecimal number") from None
    if word >> bits:
        raise VectorFormatError(f"{where}: value wider than {bits} bits")
    return word


def read_vectors(path, digits, bits):
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise VectorFormatError(f"{path}: last line not terminated")
    lines = text[:-1].split("\n")
    return [parse_line(line, digits, bits, f"{path}:{number + 1}") for number, line in enumerate(lines)]


def read_stim(path):
    return read_vectors(path, STIM_DIGITS, STIM_BITS)


def read_expect(path):
    return read_vectors(path, EXPECT_DIGITS, EXPECT_BITS)


def write_vectors(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(format_line(word, digits) + "\n")


def replay(stim_words, model=None):
    model = model or WindowModel()
    return [expect_word(model.step(stim_inputs(word))) for word in stim_words]


def first_mismatch(expected_words, actual_words):
    """Line number and differing fields of the first difference, or None."""
    for number, (expected, actual) in enumerate(zip(expected_words, actual_words)):
        if expected != actual:
            fields = expect_fields(expected)
            other = expect_fields(actual)
            names = [name for name in EXPECT_FIELDS if fields[name] != other[name]]
            return number, names
    if len(expected_words) != len(actual_words):
        return min(len(expected_words), len(actual_words)), ["line count"]
    return None
