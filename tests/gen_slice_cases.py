#!/usr/bin/env python3
"""Write the slice testbench's case files from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import swag_model as m  # noqa: E402

# testbench operations
OP_COMMAND = 1
OP_IDLE = 2
OP_REPEAT = 3
OP_DRAIN = 4
OP_RESET = 5
OP_READY = 6
OP_MARK = 7

READY_PATTERN = 0
READY_LOW = 1
READY_HIGH = 2

MARK_RATE_START = 1
MARK_RATE_STOP = 2
MARK_SWEEP = 3
MARK_SWEEP_END = 4

SEPARATOR = (1 << 128) - 1
SLICE_INDEX = 5


class Key:
    """A key of this slice, chosen by the inverse hash so that it lands on a given slot."""

    def __init__(self, slot, tag):
        self.key = m.unhash_key(m.join_hash(SLICE_INDEX, slot, tag))
        _, self.slot, self.tag = m.split_hash(m.hash_key(self.key))

    def event(self, value):
        return m.event_command(self.slot, self.tag, value)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = m.Slice()
        self.operations = []
        self.records = []
        self.spills = []
        self.window = 1

    # stimulus

    def send(self, command):
        self.operations.append((OP_COMMAND, command))
        self.model.command(command)

    def event(self, key, value=None):
        if value is None:
            value = self.random.getrandbits(16)
        self.send(key.event(value))

    def close(self, panes=1):
        # a close beyond the window would wait in the slice for ever
        assert 1 <= panes <= self.window
        self.send(m.close_command(panes))

    def clear(self, window, sequence=None):
        if sequence is None:
            sequence = self.random.randrange(m.SEQUENCE_MODULO)
        self.window = window
        self.send(m.clear_command(window, sequence))

    def repeat(self, command, count, step=1):
        self.operations.append((OP_REPEAT, count | (step << 32)))
        self.operations.append((OP_COMMAND, command))
        value = m.field(command, 47, 16)
        base = command & ~(0xFFFF << 47)
        for index in range(count):
            self.model.command(base | (((value + index * step) & 0xFFFF) << 47))

    def idle(self, cycles):
        if cycles > 0:
            self.operations.append((OP_IDLE, cycles))

    def drain(self):
        markers = sum(1 for record in self.model.records if m.is_end_marker(record))
        self.operations.append((OP_DRAIN, markers | (len(self.model.spills) << 32)))

    def ready(self, result=READY_PATTERN, spill=READY_PATTERN, cycles=0):
        self.operations.append((OP_READY, result | (spill << 2) | (cycles << 16)))

    def mark(self, which):
        self.operations.append((OP_MARK, which))

    def reset(self, cycles=16, offer=False):
        self.operations.append((OP_RESET, cycles | (int(offer) << 16)))
        self.end_segment()
        self.model.reset()
        self.window = 1

    def end_segment(self):
        self.records.append(list(self.model.records))
        self.spills.append(list(self.model.spills))

    # keys

    def new_key(self, slot):
        return Key(slot, self.random.getrandbits(38))

    def holder(self, slot):
        key = self.model.keys[slot]
        return None if key is None else Key(slot, key.tag)

    def key_on(self, slot):
        """The live key of a slot, or a new key for it."""
        return self.holder(slot) or self.new_key(slot)

    def intruder(self, slot):
        """A key that misses on a held slot."""
        while True:
            key = self.new_key(slot)
            if self.model.keys[slot] is None or key.tag != self.model.keys[slot].tag:
                return key

    def fill(self, slots=range(m.KEYS_PER_SLICE)):
        for slot in slots:
            self.event(self.key_on(slot))

    def streaks(self, keys, count, longest=6):
        sent = 0
        while sent < count:
            key = self.random.choice(keys)
            for _ in range(min(count - sent, self.random.randint(1, longest))):
                self.event(key)
                sent += 1

    # output

    def write(self, folder):
        self.end_segment()
        stimulus = ["%018x" % ((op << 64) | argument) for op, argument in self.operations]
        records = []
        for index, segment in enumerate(self.records):
            if index:
                records.append(SEPARATOR)
            records.extend(segment)
        spills = []
        for index, segment in enumerate(self.spills):
            if index:
                spills.append(SEPARATOR)
            spills.extend(segment)
        write_words(folder / (self.name + "_stimulus.hex"), stimulus, 18)
        write_words(folder / (self.name + "_records.hex"), ["%032x" % r for r in records], 32)
        write_words(folder / (self.name + "_spills.hex"), ["%032x" % s for s in spills], 32)
        return len(self.operations), len(records), len(spills)


def write_words(path, words, digits):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            handle.write(word + "\n")


# cases

def case_workload():
    case = Case("workload", 1)
    case.clear(8, 0)

    # random keys with same-key streaks, some of them sharing a slot
    slots = case.random.sample(range(m.KEYS_PER_SLICE), 40)
    keys = [case.new_key(slot) for slot in slots]
    keys += [case.new_key(slot) for slot in slots[:8]]
    case.streaks(keys, 64)
    case.mark(MARK_RATE_START)
    case.streaks(keys, 4000)
    case.mark(MARK_RATE_STOP)

    # sweeps over every slot with events queued behind each close
    case.fill()
    front = [case.holder(slot) for slot in range(4)]
    for _ in range(4):
        case.mark(MARK_SWEEP)
        case.close()
        case.streaks(front, 520, longest=3)
    case.mark(MARK_SWEEP_END)
    return case


def case_same_key():
    case = Case("same_key", 2)
    case.clear(4)
    keys = [case.new_key(slot) for slot in (0, 1, 2, 40, 41, 90, 127)]
    other = [case.new_key(slot) for slot in (60, 61, 62, 63, 64)]

    # one key at distances 1 to 5, behind events to other keys and behind idle cycles
    for distance in range(1, 6):
        for key in keys[:3]:
            case.event(key)
            for index in range(distance - 1):
                case.event(other[index])
            case.event(key)
            case.event(key)
            case.idle(distance - 1)
            case.event(key)
    for pattern in ([0, 1, 0, 1, 0], [0, 1, 2, 0, 1, 2, 0], [0, 0, 1, 1, 0, 0], [0, 1, 2, 3, 0, 3, 0]):
        for index in pattern:
            case.event(keys[index])
    case.close()

    # long streaks, with rising and falling values
    case.repeat(keys[3].event(100), 300, 1)
    case.repeat(keys[4].event(60000), 200, 0xFFFF)
    case.streaks(keys, 400, longest=20)
    case.close()

    # two keys on one slot while the first allocation is in flight
    for distance in range(1, 6):
        slot = 10 + distance
        first, second = case.new_key(slot), case.new_key(slot)
        case.event(first)
        for index in range(distance - 1):
            case.event(other[index])
        case.event(second)
        case.event(first)
        case.event(second)
    case.close()

    # a close right behind an event
    for distance in range(1, 6):
        case.event(keys[distance % len(keys)])
        case.event(keys[0])
        case.idle(distance - 1)
        case.close()
        case.event(keys[0])

    # an event right behind its key's step: slot 0 is stepped first
    case.fill(range(0, 128, 3))
    for gap in range(0, 12):
        case.close()
        case.idle(gap)
        case.event(keys[0])
        case.event(keys[1])
        case.event(keys[0])
    for gap in range(0, 40, 4):
        case.close()
        case.idle(gap)
        case.event(case.key_on(3))
        case.event(case.key_on(6))
        case.event(keys[6])

    # mixed traffic
    pool = keys + other + [case.new_key(slot) for slot in (0, 40, 90, 60)]
    for _ in range(12):
        case.streaks(pool, case.random.randint(40, 160))
        case.close(case.random.randint(1, 2))
    return case


def case_windows():
    case = Case("windows", 3)
    for window, panes in ((1, 5), (2, 6), (3, 7), (8, 20), (5, 9)):
        case.clear(window)
        falling = case.new_key(7)
        rising = case.new_key(20)
        alternate = case.new_key(33)
        once = case.new_key(46)
        shuffled = case.new_key(127)
        case.event(once, 65535)
        for pane in range(panes):
            case.event(falling, 60000 - 2500 * pane)
            case.event(falling, 5 + pane)
            case.event(rising, 100 * pane)
            if pane % 2 == 0:
                case.event(alternate, case.random.getrandbits(16))
            for _ in range(case.random.randint(1, 6)):
                case.event(shuffled)
            if pane == panes // 2 and window > 2:
                case.close(window - 1)
            else:
                case.close()

    # maxima close together, so that every bit of the stack compares counts
    for window in (8, 5, 3):
        case.clear(window)
        keys = [case.new_key(slot) for slot in range(40, 64)]
        bases = [0, 0x40, 0x1000, 0xFFC0]
        for pane in range(3 * window):
            for index, key in enumerate(keys):
                base = bases[index % len(bases)]
                for _ in range(case.random.choice((0, 1, 1, 2, 3))):
                    case.event(key, base + case.random.randrange(64))
            case.close()

    # the design review's hand-worked windows
    case.clear(2)
    key = case.new_key(9)
    case.event(key, 5)
    case.close()
    case.event(key, 7)
    case.close(2)
    case.close()
    case.clear(3)
    key = case.new_key(9)
    for value in (9, 1, 2, 3):
        case.event(key, value)
        case.close()
    case.clear(1)
    key = case.new_key(9)
    case.event(key, 50)
    case.close()
    case.event(key, 7)
    case.close()
    case.close()
    return case


def case_lag():
    case = Case("lag", 4)
    case.clear(4)
    case.fill()

    # keys that the sweeps have not reached take both steps first
    for panes in (2, 3):
        case.close(panes)
        for slot in (127, 126, 100, 64, 127, 5):
            case.event(case.key_on(slot))
        case.streaks([case.key_on(slot) for slot in (120, 121, 122)], 30)
        case.fill(range(0, 128, 2))
    case.close()
    case.close()
    case.event(case.key_on(125))
    case.close()
    case.event(case.key_on(125))
    case.event(case.key_on(124))
    case.fill(range(64, 128))
    case.drain()

    # more closes than the window with result_ready low
    for window in (2, 1):
        case.clear(window)
        case.fill()
        case.ready(READY_LOW, READY_PATTERN, 900)
        for _ in range(window + 1):
            case.close()
        for slot in (0, 127, 1):
            case.event(case.key_on(slot))
        case.idle(900)
        case.streaks([case.key_on(slot) for slot in (0, 64, 127)], 40)
        case.drain()
    return case


def case_clear():
    case = Case("clear", 5)
    case.clear(3)
    case.fill()

    # a clear right behind a close of 128 live keys
    case.close()
    case.clear(3)
    case.fill(range(0, 128, 5))
    case.close(2)
    case.clear(8)

    # a clear between two events of one key
    for before in range(0, 5):
        for after in range(0, 5):
            key = case.key_on(50 + before)
            case.event(key)
            case.idle(before)
            case.clear(case.random.randint(1, 8))
            case.idle(after)
            case.event(key)
            case.event(case.key_on(50 + before))
            case.close()

    # keys first seen after a clear must not inherit pane entries of the old run
    case.clear(8)
    old = [case.new_key(slot) for slot in range(16, 24)]
    for _ in range(9):
        for key in old:
            case.event(key, 60000 + case.random.getrandbits(10))
        case.close()
    case.clear(8)
    for delay, slot in enumerate(range(16, 24)):
        if delay:
            case.close()
        case.event(case.new_key(slot), 3)
    for _ in range(10):
        case.event(case.key_on(16), 1)
        case.close()
    case.clear(4)
    case.fill(range(16, 24))
    case.close(4)
    case.close(1)

    # an allocation right before a close, on slots that hold old pane entries
    for window in (2, 3, 8):
        case.clear(window)
        for _ in range(window + 1):
            for slot in range(6):
                case.event(case.key_on(slot), 50000 + case.random.getrandbits(12))
            case.close()
        case.clear(window)
        for distance in range(6):
            case.event(case.new_key(distance), distance + 1)
            case.idle(distance)
            case.close()
        for _ in range(window + 1):
            case.event(case.key_on(0), 9)
            case.event(case.key_on(5), 8)
            case.close()
    return case


def case_reuse():
    case = Case("reuse", 6)

    # a slot freed after W empty panes is reused
    for window in (2, 8):
        case.clear(window)
        first = case.new_key(10)
        case.event(first, 40000)
        case.event(first, 30000)
        case.fill(range(11, 14))
        for _ in range(window):
            case.close()
            case.event(case.new_key(10))
            case.fill(range(11, 14))
        case.close()
        second = case.new_key(10)
        for _ in range(window + 3):
            case.event(second, case.random.getrandbits(8))
            case.close()
        case.event(first)
        case.close()
        case.event(first, 1)
        case.close(window)
        case.event(first, 2)
        case.close()

    # every slot freed by idle panes and reused, half of them at a time
    for window, spacing in ((2, 3), (8, 5), (4, 2)):
        case.clear(window)
        case.fill()
        for pane in range(window + 1):
            case.close()
            case.fill([slot for slot in range(128) if (slot + pane) % spacing == 0])
        for half in (0, 1):
            for _ in range(window):
                case.close()
                case.fill([slot for slot in range(128) if slot % 2 == half])
            for slot in range(128):
                case.event(case.new_key(slot))
        case.close(window)

    # idle gaps of every length up to W + 1 panes, probed by other keys
    for window in (8, 3):
        case.clear(window)
        owners = [case.new_key(slot) for slot in range(128)]
        probes = [case.new_key(slot) for slot in range(128)]
        for pane in range(3 * window + 3):
            for slot in range(128):
                gap = (37 * slot + window) % (window + 2) + 1
                if pane % gap == 0:
                    case.event(owners[slot])
                elif pane % gap == gap - 1:
                    case.event(probes[slot])
            case.close()
        case.close(window)

    # a new key on a slot whose key is freed by a pending close
    for window in (2, 8):
        case.clear(window)
        idle_slots = (1, 3, 64, 120, 126)
        case.fill()
        for _ in range(window):
            case.close()
            case.fill([slot for slot in range(128) if slot not in idle_slots])
        for gap, slot in enumerate(idle_slots):
            case.close()
            case.idle(gap)
            newcomer = case.new_key(slot)
            case.event(newcomer)
            case.event(newcomer)
            case.fill([s for s in range(0, 128, 7) if s not in idle_slots])
        case.close(window)

    # slots freed by sweeps that have ended, each in its cursor's own order, then taken by a new
    # key or by the old one again
    for window in (2, 5):
        case.clear(window)
        owners = [case.new_key(slot) for slot in range(128)]
        for key in owners:
            case.event(key)
        for _ in range(window + 1):
            case.close()
        case.drain()
        for slot in range(128):
            case.event(owners[slot] if slot % 3 == 0 else case.new_key(slot))
        case.close()
        case.drain()
        case.close(window)
    return case


def case_reuse_tag():
    case = Case("reuse_tag", 10)
    slots = (0, 13, 64, 100, 127)
    filler = case.new_key(1)
    for window in (1, 2, 3, 5, 8):
        case.clear(window)

        # first owners with large values, their last events in different panes
        owners = {slot: case.new_key(slot) for slot in slots}
        last_pane = {slot: index % window for index, slot in enumerate(slots)}
        for pane in range(window):
            for slot in slots:
                if pane <= last_pane[slot]:
                    case.event(owners[slot], 60000 + case.random.getrandbits(12))
                    case.event(owners[slot], 50000 + case.random.getrandbits(12))
            case.event(filler, 1)
            case.close()

        # newcomers take each slot once it is free: right behind the freeing close, after the
        # sweep has ended, or one empty pane later
        newcomers = {}
        waiting = {}
        closes = 0
        while len(newcomers) < len(slots) and closes < 3 * window + 4:
            for index, slot in enumerate(slots):
                if slot in newcomers or case.holder(slot) is not None:
                    continue
                delay = index % 3
                if delay == 1 and slot not in waiting:
                    case.drain()
                if delay == 2 and waiting.get(slot, 0) < 1:
                    waiting[slot] = waiting.get(slot, 0) + 1
                    continue
                waiting[slot] = 0
                newcomer = case.new_key(slot)
                assert newcomer.tag != owners[slot].tag
                newcomers[slot] = newcomer
                for value in (3, 1, 2):
                    case.event(newcomer, value)
            case.event(filler, 1)
            case.close()
            closes += 1
        assert len(newcomers) == len(slots)

        # the newcomers' windows over panes with and without events, until they idle out
        for pane in range(window + 2):
            for index, slot in enumerate(slots):
                if (pane + index) % 2 == 0:
                    case.event(newcomers[slot], 4 + pane)
            case.close()
        for _ in range(window):
            case.close()
    return case


def case_miss_storm():
    case = Case("miss_storm", 7)
    case.clear(4)
    case.fill()
    for burst in range(5):
        if burst % 2 == 1:
            case.ready(READY_PATTERN, READY_LOW, 250)
        for _ in range(300):
            slot = case.random.randrange(m.KEYS_PER_SLICE)
            if case.random.random() < 0.8:
                case.event(case.intruder(slot))
            else:
                case.event(case.key_on(slot))
        case.close()
    return case


def case_wrap():
    case = Case("wrap", 8)
    case.clear(2)
    key = case.new_key(77)
    neighbour = case.new_key(78)
    case.event(neighbour, 1)
    case.repeat(key.event(0xFFFF), 65536, 0)
    case.event(neighbour, 2)
    case.close()
    case.repeat(key.event(0xF000), 40, 0x10)
    case.close()
    case.close()
    case.event(key, 4)
    case.close()
    case.close()
    case.close()
    return case


def case_reset():
    case = Case("reset", 9)

    # reset alone after drained traffic, with commands offered while in reset
    case.clear(4)
    pool = [case.new_key(slot) for slot in range(0, 128, 3)]
    for _ in range(3):
        case.streaks(pool, 200)
        case.close()
    case.drain()
    case.reset(16, offer=True)

    # out of reset: W = 1 and pane 0, and a command in the first cycle
    key = case.new_key(0)
    case.event(key, 11)
    case.event(case.new_key(3), 12)
    case.close()
    case.event(key, 13)
    case.close()
    case.close()

    # reset in mid-traffic: during a sweep, then during a miss storm
    case.clear(8)
    case.fill()
    case.close()
    case.streaks([case.key_on(slot) for slot in range(4)], 20)
    case.reset(16)
    case.event(case.new_key(0), 21)
    case.clear(2, 100)
    case.fill()
    case.ready(READY_PATTERN, READY_LOW, 100)
    for _ in range(60):
        case.event(case.intruder(case.random.randrange(128)))
    case.reset(16, offer=True)

    # keys on slots that held old pane entries before the reset
    case.event(case.new_key(5), 31)
    case.clear(3)
    for pane in range(5):
        case.fill(range(pane, 128, 9))
        case.close()
    case.reset(40)
    case.clear(8)
    for pane in range(10):
        case.fill(range(pane, 128, 11))
        case.close()
    return case


def case_random(name, seed):
    case = Case(name, seed)
    case.clear(case.random.randint(1, 8))
    pool = []
    for _ in range(60):
        slot = case.random.randrange(m.KEYS_PER_SLICE)
        pool.append(case.new_key(slot))
    for _ in range(120):
        choice = case.random.random()
        if choice < 0.55:
            case.streaks(pool, case.random.randint(1, 40))
        elif choice < 0.75:
            case.close(case.random.randint(1, case.window))
        elif choice < 0.8:
            case.clear(case.random.randint(1, 8))
        elif choice < 0.85:
            case.idle(case.random.randint(1, 30))
        elif choice < 0.9:
            case.fill(range(case.random.randrange(8), 128, case.random.randint(1, 5)))
        elif choice < 0.95:
            case.ready(case.random.randint(0, 2), case.random.randint(0, 2), case.random.randint(20, 300))
        else:
            pool[case.random.randrange(len(pool))] = case.new_key(case.random.randrange(128))
    case.close(case.window)
    return case


CASES = {
    "workload": case_workload,
    "same_key": case_same_key,
    "windows": case_windows,
    "lag": case_lag,
    "clear": case_clear,
    "reuse": case_reuse,
    "reuse_tag": case_reuse_tag,
    "miss_storm": case_miss_storm,
    "wrap": case_wrap,
    "reset": case_reset,
    "random_1": lambda: case_random("random_1", 11),
    "random_2": lambda: case_random("random_2", 12),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "slice"))
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in args.names or CASES:
        operations, records, spills = CASES[name]().write(folder)
        print("%-10s %6d operations %6d records %6d spills" % (name, operations, records, spills))


if __name__ == "__main__":
    main()
