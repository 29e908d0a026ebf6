"""Transaction-level reference model of the Amber-SWAG engine and of one slice.

The model follows the Interface chapter of the specification. It handles one
ingest slot or one slice command at a time in stream order, which the chapter
states is enough to predict the ports at every distance in cycles. Panes are
kept per key as true sums, counts and maxima, so the model shares nothing with
the running totals and stacks of the RTL.
"""

MASK48 = (1 << 48) - 1
KEYS_PER_SLICE = 128
SEQUENCE_MODULO = 1 << 12
MAX_WINDOW = 8

# slot types
SLOT_EMPTY = 0
SLOT_EVENT = 1
SLOT_WATERMARK = 2
SLOT_CONFIG = 3

# configuration operations
CONFIG_WINDOW = 0
CONFIG_PANE_LENGTH = 1
CONFIG_CLEAR = 2

# slice command types
COMMAND_EVENT = 1
COMMAND_CLOSE = 2
COMMAND_CLEAR = 3

# spill reasons
REASON_TAG_MISS = 1
REASON_LATE = 2
REASON_EARLY = 3

RESET_WINDOW = 1
RESET_PANE_LENGTH = 4096

# revisions: the base wraps pane sums and counts, the ECO saturates them
BASE = "base"
ECO = "eco"
REVISIONS = (BASE, ECO)
SUM_MAX = (1 << 32) - 1
COUNT_MAX = (1 << 16) - 1


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# key hash

def hash_key(key):
    h = key & MASK48
    h ^= (h << 24) & MASK48
    h ^= h >> 15
    h ^= (h << 17) & MASK48
    h ^= h >> 20
    return h


def _undo_right(value, shift):
    result = value
    for _ in range(48 // shift + 1):
        result = value ^ (result >> shift)
    return result & MASK48


def _undo_left(value, shift):
    result = value
    for _ in range(48 // shift + 1):
        result = (value ^ (result << shift)) & MASK48
    return result


def unhash_key(h):
    k = h & MASK48
    k = _undo_right(k, 20)
    k = _undo_left(k, 17)
    k = _undo_right(k, 15)
    k = _undo_left(k, 24)
    return k


def split_hash(h):
    """Slice, slot and tag of a hashed key."""
    return field(h, 45, 3), field(h, 0, 7), field(h, 7, 38)


def join_hash(slice_index, slot, tag):
    return (slice_index << 45) | (tag << 7) | slot


# slice commands

def event_command(slot, tag, value):
    return COMMAND_EVENT | (slot << 2) | (tag << 9) | ((value & 0xFFFF) << 47)


def close_command(panes):
    return COMMAND_CLOSE | (panes << 2)


def clear_command(window, sequence):
    return COMMAND_CLEAR | (window << 2) | ((sequence % SEQUENCE_MODULO) << 6)


# slice records

def slice_record(slot, tag, total, count, maximum, sequence, overflow=0):
    return (slot
            | (tag << 7)
            | ((total & 0xFFFFFFFF) << 45)
            | ((count & 0xFFFF) << 77)
            | (maximum << 93)
            | (sequence << 109)
            | (overflow << 121))


def end_marker(sequence):
    return (1 << 127) | (sequence << 109)


def is_end_marker(record):
    return (record >> 127) & 1 == 1


def record_sequence(record):
    return field(record, 109, 12)


def slice_spill(slot, tag, value, sequence):
    return slot | (tag << 7) | (value << 45) | (sequence << 61)


# ingest slots and engine records

def event_slot(key, value, time):
    return SLOT_EVENT | ((key & MASK48) << 16) | ((value & 0xFFFF) << 64) | ((time & 0xFFFFFFFF) << 80)


def watermark_slot(time):
    return SLOT_WATERMARK | ((time & 0xFFFFFFFF) << 80)


def config_slot(operation, argument=0, start=0):
    return SLOT_CONFIG | (operation << 2) | ((argument & 0xFFFFFFFF) << 16) | ((start & 0xFFFFFFFF) << 80)


def beat(slots):
    """Pack up to four slots into one 512-bit beat, slot 0 first."""
    word = 0
    for index, slot in enumerate(slots):
        word |= slot << (128 * index)
    return word


def emit_record(key, total, count, maximum, sequence, overflow=0):
    return ((key & MASK48)
            | ((total & 0xFFFFFFFF) << 48)
            | ((count & 0xFFFF) << 80)
            | (maximum << 96)
            | (sequence << 112)
            | (overflow << 124))


def spill_record(key, value, time, sequence, reason):
    return ((key & MASK48)
            | (value << 48)
            | (time << 64)
            | (sequence << 96)
            | (reason << 108))


class _Key:
    def __init__(self, tag):
        self.tag = tag
        self.panes = {}

    def add(self, pane, value):
        entry = self.panes.setdefault(pane, [0, 0, 0])
        entry[0] += value
        entry[1] += 1
        entry[2] = max(entry[2], value)

    def window(self, newest, window, revision=BASE):
        """Sum, count, maximum and overflow bit of the record at the close of pane newest.

        The panes hold true sums and counts. The base revision's record takes their low bits,
        which equal the sums of the wrapped panes. The ECO revision stops each pane at the
        largest value, marks it saturated if it went past, and saturates the window's sums too.
        """
        total = count = maximum = 0
        overflow = 0
        for pane in range(newest - window + 1, newest + 1):
            if pane in self.panes:
                pane_sum, pane_count, pane_maximum = self.panes[pane]
                if revision == ECO:
                    if pane_sum > SUM_MAX or pane_count > COUNT_MAX:
                        overflow = 1
                    pane_sum = min(pane_sum, SUM_MAX)
                    pane_count = min(pane_count, COUNT_MAX)
                total += pane_sum
                count += pane_count
                maximum = max(maximum, pane_maximum)
        if revision == ECO:
            if total > SUM_MAX or count > COUNT_MAX:
                overflow = 1
            total = min(total, SUM_MAX)
            count = min(count, COUNT_MAX)
        return total, count, maximum, overflow

    def forget_before(self, oldest):
        for pane in [p for p in self.panes if p < oldest]:
            del self.panes[pane]


class Slice:
    """One slice at the level of its commands, records and spills."""

    def __init__(self, revision=BASE):
        if revision not in REVISIONS:
            raise ValueError("revision %r" % revision)
        self.revision = revision
        self.reset()

    def reset(self):
        self.window = RESET_WINDOW
        self.sequence = 0
        self.pane = 0
        self.keys = [None] * KEYS_PER_SLICE
        self.records = []
        self.spills = []
        self.close_records = []

    def command(self, command):
        kind = field(command, 0, 2)
        if kind == COMMAND_EVENT:
            self.event(field(command, 2, 7), field(command, 9, 38), field(command, 47, 16))
        elif kind == COMMAND_CLOSE:
            for _ in range(field(command, 2, 4)):
                self.close()
        elif kind == COMMAND_CLEAR:
            self.clear(field(command, 2, 4), field(command, 6, 12))
        else:
            raise ValueError("slice command type 0 is never sent")

    def event(self, slot, tag, value):
        key = self.keys[slot]
        if key is None:
            key = self.keys[slot] = _Key(tag)
        elif key.tag != tag:
            self.spills.append(slice_spill(slot, tag, value, self.sequence))
            return False
        key.add(self.pane, value)
        return True

    def close(self):
        records = []
        for slot, key in enumerate(self.keys):
            if key is None:
                continue
            total, count, maximum, overflow = key.window(self.pane, self.window, self.revision)
            events = sum(entry[1] for pane, entry in key.panes.items()
                         if self.pane - self.window < pane <= self.pane)
            if events == 0:
                self.keys[slot] = None
                continue
            records.append(slice_record(slot, key.tag, total, count, maximum, self.sequence, overflow))
            key.forget_before(self.pane - self.window + 2)
        self.records.extend(records)
        self.records.append(end_marker(self.sequence))
        self.close_records.append(records)
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULO
        self.pane += 1
        return records

    def clear(self, window, sequence):
        if not 1 <= window <= MAX_WINDOW:
            raise ValueError("clear with window %d" % window)
        self.window = window
        self.sequence = sequence % SEQUENCE_MODULO
        self.keys = [None] * KEYS_PER_SLICE

    def live_slots(self):
        return [slot for slot, key in enumerate(self.keys) if key is not None]


class Engine:
    """The engine at the level of its ingest slots, emit records and spills."""

    def __init__(self, num_slices=8, revision=BASE):
        # the key hash of the specification selects a slice from h[47:45]
        if num_slices != 8:
            raise ValueError("the key hash is specified for eight slices only")
        self.num_slices = num_slices
        self.revision = revision
        self.reset()

    def reset(self):
        self.slices = [Slice(self.revision) for _ in range(self.num_slices)]
        self.window = RESET_WINDOW
        self.pane_length = RESET_PANE_LENGTH
        self.pending_window = RESET_WINDOW
        self.pending_pane_length = RESET_PANE_LENGTH
        self.pane_start = 0
        self.sequence = 0
        self.closes = []
        self.spills = []

    def beat(self, word):
        for index in range(4):
            self.slot(field(word, 128 * index, 128))

    def slot(self, word):
        kind = field(word, 0, 2)
        if kind == SLOT_EVENT:
            self._event(field(word, 16, 48), field(word, 64, 16), field(word, 80, 32))
        elif kind == SLOT_WATERMARK:
            self._watermark(field(word, 80, 32))
        elif kind == SLOT_CONFIG:
            self._config(field(word, 2, 2), field(word, 16, 32), field(word, 80, 32))

    def _event(self, key, value, time):
        if time < self.pane_start:
            self.spills.append(spill_record(key, value, time, self.sequence, REASON_LATE))
            return
        if time >= self.pane_start + self.pane_length:
            self.spills.append(spill_record(key, value, time, self.sequence, REASON_EARLY))
            return
        slice_index, slot, tag = split_hash(hash_key(key))
        if not self.slices[slice_index].event(slot, tag, value):
            self.spills.append(spill_record(key, value, 0, self.sequence, REASON_TAG_MISS))

    def _watermark(self, time):
        if time < self.pane_start + self.pane_length:
            return
        crossed = (time - self.pane_start) // self.pane_length
        for _ in range(min(crossed, self.window)):
            records = []
            for slice_index, part in enumerate(self.slices):
                for record in part.close():
                    records.append(self._emit(slice_index, record))
            self.closes.append(records)
        self.pane_start += crossed * self.pane_length
        self.sequence = (self.sequence + crossed) % SEQUENCE_MODULO
        if crossed > self.window:
            for part in self.slices:
                part.clear(self.window, self.sequence)

    def _config(self, operation, argument, start):
        if operation == CONFIG_WINDOW:
            # only argument bits 3:0 carry the window length
            window = argument & 0xF
            if 1 <= window <= MAX_WINDOW:
                self.pending_window = window
        elif operation == CONFIG_PANE_LENGTH:
            if argument != 0:
                self.pending_pane_length = argument
        elif operation == CONFIG_CLEAR:
            self.window = self.pending_window
            self.pane_length = self.pending_pane_length
            self.pane_start = start
            self.sequence = 0
            for part in self.slices:
                part.clear(self.window, 0)

    @staticmethod
    def _emit(slice_index, record):
        slot = field(record, 0, 7)
        tag = field(record, 7, 38)
        key = unhash_key(join_hash(slice_index, slot, tag))
        return emit_record(key, field(record, 45, 32), field(record, 77, 16),
                           field(record, 93, 16), field(record, 109, 12), field(record, 121, 1))
