"""Severity merge, counters, log record and completion-buffer release order.

The merge turns the decoder's verdict, the memory's on-die severity code and
the channel's correction mode into the granule's status and output data. The
release model replays a stream of arrivals against the tag checks and the
in-order release at head, and gives the order in which granules leave.
"""

import rs36

SEVERITY_NONE = 0
SEVERITY_CORRECTED = 1
SEVERITY_DETECTED = 2
SEVERITY_UNCORRECTABLE = 3

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_POISONED = 2

MODE_CORRECT = 0
MODE_DETECT = 1
MODE_BYPASS = 2

DATA_MASK = (1 << 256) - 1
RECORD_BITS = 45


class Granule:
    def __init__(self, data, status, decode, symbols_corrected, severity, mode):
        self.data = data
        self.status = status
        self.decode = decode
        self.verdict = decode.verdict
        self.symbols_corrected = symbols_corrected
        self.severity = severity
        self.mode = mode


def merge(codeword, severity, mode):
    decode = rs36.decode(codeword)
    verdict = decode.verdict
    corrects = verdict in (rs36.VERDICT_ONE, rs36.VERDICT_TWO)

    if mode in (MODE_CORRECT, 3):
        data = decode.corrected if corrects else codeword
        if (severity == SEVERITY_UNCORRECTABLE
                or verdict == rs36.VERDICT_UNCORRECTABLE
                or (severity == SEVERITY_DETECTED and verdict == rs36.VERDICT_NONE)):
            status = STATUS_POISONED
        elif corrects or severity == SEVERITY_CORRECTED:
            status = STATUS_CORRECTED
        else:
            status = STATUS_CLEAN
        symbols_corrected = verdict if corrects else 0
    elif mode == MODE_DETECT:
        data = codeword
        if severity >= SEVERITY_DETECTED or verdict != rs36.VERDICT_NONE:
            status = STATUS_POISONED
        elif severity == SEVERITY_CORRECTED:
            status = STATUS_CORRECTED
        else:
            status = STATUS_CLEAN
        symbols_corrected = 0
    else:
        data = codeword
        status = (STATUS_CLEAN, STATUS_CORRECTED, STATUS_POISONED, STATUS_POISONED)[severity]
        symbols_corrected = 0

    return Granule(data & DATA_MASK, status, decode, symbols_corrected, severity, mode)


# counters

COUNTER_NAMES = ("granules", "ondie_corrected", "corrected", "poisoned", "symbols_corrected")


def counter_increments(granule):
    return {
        "granules": 1,
        "ondie_corrected": int(granule.severity == SEVERITY_CORRECTED),
        "corrected": int(granule.status == STATUS_CORRECTED),
        "poisoned": int(granule.status == STATUS_POISONED),
        "symbols_corrected": granule.symbols_corrected,
    }


# log record

def log_record(granule, pseudo_channel, tag):
    """Return the 45-bit record, or None for a clean granule."""
    if granule.status == STATUS_CLEAN:
        return None

    positions = list(granule.decode.positions) + [0, 0]
    values = list(granule.decode.values) + [0, 0]
    record = (pseudo_channel & 1) << 44
    record |= (tag & 0xFF) << 36
    record |= (granule.status & 3) << 34
    record |= (granule.severity & 3) << 32
    record |= (granule.mode & 3) << 30
    record |= (granule.verdict & 3) << 28
    record |= (positions[0] & 0x3F) << 22
    record |= (positions[1] & 0x3F) << 16
    record |= (values[0] & 0xFF) << 8
    record |= values[1] & 0xFF
    return record


def unpack_log_record(record):
    return {
        "pseudo_channel": (record >> 44) & 1,
        "tag": (record >> 36) & 0xFF,
        "status": (record >> 34) & 3,
        "severity": (record >> 32) & 3,
        "mode": (record >> 30) & 3,
        "verdict": (record >> 28) & 3,
        "position0": (record >> 22) & 0x3F,
        "position1": (record >> 16) & 0x3F,
        "value0": (record >> 8) & 0xFF,
        "value1": record & 0xFF,
    }


# completion buffer

REJECT_PARITY = "parity"
REJECT_RANGE = "range"
REJECT_DUPLICATE = "duplicate"


def release_order(arrivals, entries=256):
    """Replay (pseudo_channel, tag) arrivals and return (released, rejected).

    released lists (pseudo_channel, tag) in the order the granules leave, and
    rejected lists (index, pseudo_channel, tag, reason) for arrivals that fail
    the input checks and are never written. Granules still waiting behind a
    missing tag at the end are not released.

    We release as soon as head is valid. The order is the same as in hardware
    under any egress back-pressure, because release is strictly by tag. The
    model frees an entry at once, whereas the hardware frees it a few cycles
    later, so a duplicate sent right after its first copy could leave is
    accepted here but rejected in hardware. A controller that waits for the
    credit never does this.
    """
    if entries not in (128, 256):
        raise ValueError("ENTRIES must be 128 or 256")

    valid = [False] * entries
    source = [0] * entries
    head = 0
    released = []
    rejected = []

    for index, (pseudo_channel, tag) in enumerate(arrivals):
        if (tag & 1) != pseudo_channel:
            rejected.append((index, pseudo_channel, tag, REJECT_PARITY))
            continue
        if tag >= entries:
            rejected.append((index, pseudo_channel, tag, REJECT_RANGE))
            continue
        if valid[tag]:
            rejected.append((index, pseudo_channel, tag, REJECT_DUPLICATE))
            continue

        valid[tag] = True
        source[tag] = pseudo_channel
        while valid[head]:
            released.append((source[head], head))
            valid[head] = False
            head = (head + 1) % entries

    return released, rejected
