#!/usr/bin/env python3
"""Write the engine testbench cases: stimulus and expected emit and spill records.

Every case is built from a fixed seed, so running this again gives identical files.
The expected records come from the reference model of the engine.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import swag_model as m  # noqa: E402

# stimulus operations
STIM_BEAT = 0
STIM_IDLE = 1
STIM_RESET = 2
STIM_DRAIN = 3
STIM_SHARE = 4
STIM_REFUSAL = 5
STIM_WATCH = 6
STIM_DRAIN_FLOOR = 7
STIM_DEADLINE = 8
STIM_END = 15

# expected-record operations
EXPECT_CLOSE = 1
EXPECT_RECORD = 2
EXPECT_RESET = 3
EXPECT_EARLY = 4
EXPECT_END = 15

MINIMUM_RESET = 16


def event(key, value, time):
    return m.event_slot(key, value, time)


def watermark(time):
    return m.watermark_slot(time)


def set_window(window):
    return m.config_slot(m.CONFIG_WINDOW, window)


def set_pane_length(length):
    return m.config_slot(m.CONFIG_PANE_LENGTH, length)


def clear(start):
    return m.config_slot(m.CONFIG_CLEAR, 0, start)


def key_at(slice_index, slot, tag):
    return m.unhash_key(m.join_hash(slice_index, slot, tag))


def place_of(key):
    slice_index, slot, _ = m.split_hash(m.hash_key(key))
    return slice_index, slot


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = m.Engine()
        self.stimulus = []
        self.emit = []
        self.spill = []
        self.beats = 0
        self.stream = 0
        self._start_segment()

    def _start_segment(self):
        self.closes = []
        self.slice_events = {}
        self.clears = []

    # stimulus

    def beat(self, slots, repeat=1):
        slots = list(slots) + [0] * (4 - len(slots))
        if len(slots) != 4:
            raise ValueError("a beat holds four slots")
        word = m.beat(slots)
        self.stimulus.append((STIM_BEAT, repeat, word))
        for _ in range(repeat):
            for slot in slots:
                self._slot(slot)
            self.beats += 1

    def idle(self, cycles):
        self.stimulus.append((STIM_IDLE, cycles, 0))

    def drain(self, cycles=0):
        self.stimulus.append((STIM_DRAIN, cycles, 0))

    def share(self, slices):
        mask = sum(1 << slice_index for slice_index in slices)
        self.stimulus.append((STIM_SHARE, 0, mask))

    def refusals(self, bound):
        self.stimulus.append((STIM_REFUSAL, bound, 0))

    def watch(self, slice_index, closes=1):
        self.stimulus.append((STIM_WATCH, closes, slice_index))

    def drain_floor(self, cycles):
        self.stimulus.append((STIM_DRAIN_FLOOR, cycles, 0))

    def close_deadline(self, cycles):
        self.stimulus.append((STIM_DEADLINE, cycles, 0))

    def spill_deadline(self, cycles):
        self.stimulus.append((STIM_DEADLINE, cycles, 1))

    def reset(self, length=MINIMUM_RESET, delay=0):
        self._end_segment()
        self.emit.append((EXPECT_RESET, 0, 0))
        self.spill.append((EXPECT_RESET, 0, 0))
        self.stimulus.append((STIM_RESET, 0, (length << 32) | delay))
        self.engine.reset()
        self._start_segment()

    def _slot(self, word):
        engine = self.engine
        kind = m.field(word, 0, 2)
        position = self.stream
        self.stream += 1
        if kind == m.SLOT_EVENT:
            time = m.field(word, 80, 32)
            if engine.pane_start <= time < engine.pane_start + engine.pane_length:
                place = place_of(m.field(word, 16, 48))
                self.slice_events.setdefault(place, []).append((position, self.beats))
        elif kind == m.SLOT_CONFIG and m.field(word, 2, 2) == m.CONFIG_CLEAR:
            self.clears.append(position)
        elif kind == m.SLOT_WATERMARK:
            time = m.field(word, 80, 32)
            if time >= engine.pane_start + engine.pane_length:
                if (time - engine.pane_start) // engine.pane_length > engine.window:
                    self.clears.append(position)

        closes_before = len(engine.closes)
        spills_before = len(engine.spills)
        sequence = engine.sequence
        engine.slot(word)
        for records in engine.closes[closes_before:]:
            if any(m.field(record, 112, 12) != sequence for record in records):
                raise AssertionError("%s: record of another pane in a close" % self.name)
            self.closes.append((position, self.beats, records, sequence))
            sequence = (sequence + 1) % m.SEQUENCE_MODULO
        for record in engine.spills[spills_before:]:
            self.spill.append((EXPECT_RECORD, self.beats, record))

    def _end_segment(self):
        """Write the closes of the segment with the beat that may let a lagging key emit early.

        A key whose slice still has earlier closes to sweep takes all its pending steps at its
        next event, so its record of a later close can precede the tlast beat of an earlier
        one. That event is the first one to the key's slot after the later close's watermark,
        and it must come before the next clear.
        """
        for index, (position, beat, records, sequence) in enumerate(self.closes):
            self.emit.append((EXPECT_CLOSE, beat, (len(records) << 16) | sequence))
            barrier = min([c for c in self.clears if c >= position] + [1 << 62])
            for record in records:
                place = place_of(m.field(record, 0, 48))
                catch_up = None
                for event_position, event_beat in self.slice_events.get(place, []):
                    if position < event_position < barrier:
                        catch_up = event_beat
                        break
                if catch_up is None or index == 0:
                    self.emit.append((EXPECT_RECORD, 0, record))
                else:
                    self.emit.append((EXPECT_EARLY, catch_up, record))

    # output

    def write(self, folder):
        self._end_segment()
        self.stimulus.append((STIM_END, 0, 0))
        self.emit.append((EXPECT_END, 0, 0))
        self.spill.append((EXPECT_END, 0, 0))
        with open(folder / (self.name + "_stimulus.hex"), "w") as out:
            for operation, count, word in self.stimulus:
                out.write("%x%07x%0128x\n" % (operation, count, word))
        for suffix, lines in (("records", self.emit), ("spills", self.spill)):
            with open(folder / ("%s_%s.hex" % (self.name, suffix)), "w") as out:
                for operation, beat, record in lines:
                    out.write("%x0%08x%032x\n" % (operation, beat, record))

    def summary(self):
        records = sum(1 for line in self.emit if line[0] in (EXPECT_RECORD, EXPECT_EARLY))
        early = sum(1 for line in self.emit if line[0] == EXPECT_EARLY)
        closes = sum(1 for line in self.emit if line[0] == EXPECT_CLOSE)
        spills = sum(1 for line in self.spill if line[0] == EXPECT_RECORD)
        return "%-10s %6d beats %4d closes %6d records (%d may come early) %5d spills" % (
            self.name, self.beats, closes, records, early, spills)


def random_keys(rng, count):
    keys = set()
    while len(keys) < count:
        keys.add(rng.getrandbits(48))
    return sorted(keys)


def colliding_keys(rng, count, per_slot):
    """Groups of keys that share one slot of one slice under different tags."""
    groups = []
    for _ in range(count):
        slice_index = rng.randrange(8)
        slot = rng.randrange(128)
        tags = rng.sample(range(1 << 20), per_slot)
        groups.append([key_at(slice_index, slot, tag) for tag in tags])
    return groups


def value(rng):
    """Values from several ranges, so that the low bits of sums and maxima decide some results."""
    choice = rng.randrange(4)
    if choice == 0:
        return rng.getrandbits(4)
    if choice == 1:
        return rng.getrandbits(8)
    if choice == 2:
        return 0xFFFF - rng.getrandbits(4)
    return rng.getrandbits(16)


def open_time(case, rng):
    engine = case.engine
    return engine.pane_start + rng.randrange(engine.pane_length)


# cases

def workload(case, beats=8192, keys=None):
    """Four events per beat from 256 hashed keys unless others are given, a close every 1,024 beats, W = 8."""
    rng = case.rng
    if keys is None:
        keys = random_keys(rng, 256)
    length = 4096
    period = 1024
    case.beat([set_window(8), clear(0)])

    # The configuration beat is split into groups and stops ingest for a few cycles, so the
    # traffic starts after the pipeline has settled, which is where the figure's window opens.
    case.idle(16)
    sustained_beats(case, keys, beats, period, length)


def sustained_beats(case, keys, beats, period, length):
    """Beats 1 to beats - 1 of four events each, with a watermark in the last slot of every period."""
    rng = case.rng
    for index in range(1, beats):
        pane = index // period
        slots = [event(rng.choice(keys), rng.getrandbits(16), pane * length + rng.randrange(length))
                 for _ in range(4)]
        if index % period == period - 1:
            slots[3] = watermark((pane + 1) * length)
        case.beat(slots)


def release_1_0_long(case):
    """The long workload as release 1.0 defined it: a watermark every 4,096 beats over 32,768 beats,
    the configuration in the first beat with two events. The command queue model is calibrated on
    the refused cycles that the release 1.0 RTL gave on it."""
    rng = case.rng
    keys = random_keys(rng, 256)
    length = 4096
    period = 4096
    case.idle(10)
    case.beat([set_window(8), clear(0),
               event(rng.choice(keys), rng.getrandbits(16), rng.randrange(length)),
               event(rng.choice(keys), rng.getrandbits(16), rng.randrange(length))])
    sustained_beats(case, keys, period * 8, period, length)


def pane_length(case):
    """Events right behind a clear that changes the pane length, in its beat and the next, on both
    sides of the new first boundary, then a second change and a watermark in mid-beat."""
    rng = case.rng
    keys = random_keys(rng, 8)
    case.beat([set_window(2), set_pane_length(100), clear(0), event(keys[0], 7, 150)])
    case.beat([event(keys[1], 3, 150), event(keys[2], 4, 50), event(keys[3], 5, 99), event(keys[4], 6, 100)])
    case.beat([set_pane_length(40), clear(1000), event(keys[5], 9, 1041), event(keys[6], 8, 1039)])
    case.beat([event(keys[7], 1, 1045), event(keys[0], 2, 1020), watermark(1040), event(keys[1], 3, 1079)])
    case.beat([watermark(1200)])
    case.drain(50)


def busiest_slice(keys):
    counts = [0] * 8
    for key in keys:
        counts[place_of(key)[0]] += 1
    return max(counts)


def key_set_seed(worst=True, seeds=range(1, 1001)):
    """Seed of the 256-key set whose busiest slice holds the most keys, or the fewest; lowest seed on a tie."""
    shares = [(busiest_slice(random_keys(random.Random(seed), 256)), seed) for seed in seeds]
    if worst:
        return max(shares, key=lambda share: (share[0], -share[1]))[1]
    return min(shares)[1]


def every_slot_keys(rng):
    return [key_at(slice_index, slot, rng.getrandbits(38)) for slot in range(128) for slice_index in range(8)]


def stress(case):
    """Every slot of every slice live, closes of 1,024 records each."""
    rng = case.rng
    length = 1000
    keys = [key_at(slice_index, slot, rng.getrandbits(38))
            for slot in range(128) for slice_index in range(8)]
    case.beat([set_window(8), set_pane_length(length), clear(0)])

    def round_of_events(pane):
        order = list(keys)
        rng.shuffle(order)
        for start in range(0, len(order), 4):
            case.beat([event(key, value(rng), pane * length + rng.randrange(length))
                       for key in order[start:start + 4]])

    # a single close gives the drain figure, with every key's next event during its sweep
    round_of_events(0)
    case.beat([watermark(length)])
    round_of_events(1)
    case.drain()

    # two closes from one watermark, and events that find their keys two closes behind
    case.beat([watermark(3 * length)])
    round_of_events(3)
    case.beat([watermark(4 * length)])
    case.drain()

    # events that follow each slice's sweep cursor: with one key on every fourth slot the
    # cursor steps a key every other cycle, and the events of two beats, one for each slice,
    # reach the key that the cursor steps at about the same time, shifted by lead keys
    sparse = [[key_at(slice_index, 4 * index, rng.getrandbits(38)) for index in range(32)]
              for slice_index in range(8)]
    case.beat([set_window(3), set_pane_length(length), clear(0)])
    for index in range(32):
        case.beat([event(sparse[slice_index][index], value(rng), rng.randrange(length))
                   for slice_index in range(4)])
        case.beat([event(sparse[slice_index][index], value(rng), rng.randrange(length))
                   for slice_index in range(4, 8)])
    pane = 0
    for lead in (-3, -2, -1, 0, 1, 2, 3):
        for gap in (0, 1):
            pane += 1
            case.drain()
            case.beat([watermark(pane * length)])
            if gap:
                case.idle(1)
            for step in range(32):
                index = step + lead
                if not 0 <= index < 32:
                    index %= 32
                for half in (range(4), range(4, 8)):
                    case.beat([event(sparse[slice_index][index], value(rng),
                                     pane * length + rng.randrange(length)) for slice_index in half])

    # every slot of every slice through its whole life at W = 8: allocated in pane 0, half of
    # the keys seen again in pane 4, the rest freed at the ninth close, and new keys on every
    # slot after that, which take the freed slots and miss on the others
    case.drain()
    case.beat([set_window(8), clear(0)])
    owners = [key_at(slice_index, slot, rng.getrandbits(38))
              for slot in range(128) for slice_index in range(8)]
    later = [key_at(slice_index, slot, rng.getrandbits(38))
             for slot in range(128) for slice_index in range(8)]
    for start in range(0, 1024, 4):
        case.beat([event(key, value(rng), rng.randrange(length)) for key in owners[start:start + 4]])
    for pane in range(1, 10):
        case.beat([watermark(pane * length)])
        if pane == 4:
            for start in range(0, 1024, 8):
                case.beat([event(key, value(rng), 4 * length + rng.randrange(length))
                           for key in owners[start:start + 8:2]])
    for start in range(0, 1024, 4):
        case.beat([event(key, value(rng), 9 * length + rng.randrange(length)) for key in later[start:start + 4]])
    case.beat([watermark(10 * length)])
    case.beat([watermark(12 * length)])


def windowed(case, window):
    """Random traffic at one window length, with watermarks crossing 1, 2, 3 and W + 2 panes."""
    rng = case.rng
    length = 64
    pool = random_keys(rng, 240)
    groups = colliding_keys(rng, 12, 3)
    hot = pool[:6]
    retired = set()
    case.beat([set_window(window), set_pane_length(length), clear(5)])

    crossings = [1, 2, 1, 3, 1, window + 2, 1, 2, 1, 1]
    if window == 1:
        crossings += [1, 1]
    for phase, crossing in enumerate(crossings):
        # keys of a group take turns on their shared slot
        active = [group[(phase // max(1, window)) % len(group)] for group in groups]
        if phase == 4:
            retired = set(pool[150:200])
        candidates = [k for k in pool if k not in retired] + active

        for _ in range(rng.randrange(60, 110)):
            slots = []
            for _ in range(4):
                choice = rng.random()
                if choice < 0.04:
                    slots.append(0)
                elif choice < 0.07:
                    late = max(0, case.engine.pane_start - 1 - rng.randrange(3 * length))
                    slots.append(event(rng.choice(candidates), value(rng), late))
                elif choice < 0.10:
                    early = case.engine.pane_start + length + rng.randrange(2 * length)
                    slots.append(event(rng.choice(candidates), value(rng), early))
                elif choice < 0.25:
                    slots.append(event(rng.choice(hot), value(rng), open_time(case, rng)))
                else:
                    slots.append(event(rng.choice(candidates), value(rng), open_time(case, rng)))
            case.beat(slots)

        # falling maxima on one key, then the pane boundaries
        key = hot[phase % len(hot)]
        start = case.engine.pane_start
        case.beat([event(key, 60000 - 1000 * phase, start),
                   event(key, 3, start + length - 1),
                   event(key, 5, start + length),
                   event(key, 7, start - 1)])

        # the watermark lands in a random slot, between events of the closing and the next pane
        position = rng.randrange(4)
        mark = start + crossing * length + rng.randrange(length)
        slots = [event(rng.choice(hot), value(rng), start + rng.randrange(length))
                 for _ in range(position)]
        slots.append(watermark(mark))
        after = start + crossing * length
        slots += [event(rng.choice(hot), value(rng), after + rng.randrange(length))
                  for _ in range(3 - position)]
        case.beat(slots)

        # events right behind the watermark, to the keys that its sweeps are stepping
        for _ in range(12):
            case.beat([event(rng.choice(candidates), value(rng), open_time(case, rng))
                       for _ in range(4)])

    # back-to-back watermarks hold more closes than the window in flight
    for _ in range(3 * window + 4):
        start = case.engine.pane_start
        case.beat([event(rng.choice(hot), value(rng), start + rng.randrange(length)),
                   watermark(start + length),
                   event(rng.choice(candidates), value(rng), start + length + rng.randrange(length)),
                   event(rng.choice(hot), value(rng), start + length)])
    start = case.engine.pane_start
    case.beat([watermark(start + length), watermark(start + 2 * length), watermark(start + 3 * length),
               watermark(start + 4 * length)])

    # a watermark short of the pane end closes nothing, two in one beat close two panes
    start = case.engine.pane_start
    case.beat([watermark(start + length - 1), event(hot[0], 9, start), watermark(start + length),
               watermark(start + 2 * length)])
    for _ in range(window + 1):
        case.beat([watermark(case.engine.pane_start + length)])


def clears(case):
    """Clears in mid-traffic and right behind watermarks, and settings that wait for a clear."""
    rng = case.rng
    length = 50
    pool = random_keys(rng, 120)
    key = pool[0]
    case.beat([set_window(4), set_pane_length(length), clear(100)])

    def traffic(beats):
        for _ in range(beats):
            case.beat([event(rng.choice(pool), value(rng), open_time(case, rng))
                       for _ in range(4)])

    traffic(40)
    case.beat([watermark(case.engine.pane_start + length)])
    traffic(20)

    # one key on both sides of a clear at distances 1 to 5 slots
    for distance in range(1, 6):
        start = case.engine.pane_start
        slots = [event(key, 100 + distance, start)]
        slots += [event(pool[1 + n], 1, start) for n in range(distance - 1)]
        slots.append(clear(start))
        slots.append(event(key, 200 + distance, start))
        while len(slots) % 4:
            slots.append(event(pool[10 + len(slots)], 2, start))
        for first in range(0, len(slots), 4):
            case.beat(slots[first:first + 4])
        traffic(6)
        case.beat([watermark(case.engine.pane_start + length)])
        traffic(4)

    # settings wait for a clear; invalid and reserved ones are ignored
    case.beat([set_window(2), set_pane_length(20)])
    traffic(10)
    case.beat([watermark(case.engine.pane_start + length)])
    traffic(10)
    case.beat([set_window(0), set_window(9), set_pane_length(0),
               m.config_slot(3, 7, 12345)])
    case.beat([set_window(15), set_window(3)])
    traffic(10)
    case.beat([watermark(case.engine.pane_start + 2 * length)])
    traffic(10)

    # a clear right behind a watermark, in the same beat and in the next one
    case.beat([watermark(case.engine.pane_start + length), clear(1000)])
    traffic(20)
    case.beat([watermark(case.engine.pane_start + 3 * 20)])
    case.beat([clear(3000)])
    traffic(20)

    # keys first seen in panes 1 to W - 1 after a clear
    case.beat([set_window(3), clear(5000)])
    for pane in range(4):
        traffic(8)
        case.beat([event(pool[60 + pane], 1000 + pane, open_time(case, rng)),
                   watermark(case.engine.pane_start + 20)])
    case.beat([set_window(8), set_pane_length(30)])
    traffic(15)
    case.beat([watermark(case.engine.pane_start + 20), clear(7000)])
    traffic(25)
    case.beat([watermark(case.engine.pane_start + 30 * 2)])
    traffic(8)
    case.beat([watermark(case.engine.pane_start + 30 * 11)])

    # far watermarks: the new pane start and sequence number after many panes, checked by
    # events at the edges of the new pane
    for length, crossings in ((77, (9, 300, 5000, 70000)), (1000003, (12, 4097))):
        case.beat([set_window(2), set_pane_length(length), clear(11)])
        for crossing in crossings:
            traffic(6)
            start = case.engine.pane_start
            case.beat([watermark(start + crossing * length + rng.randrange(length))])
            start = case.engine.pane_start
            case.beat([event(pool[70], 1, start - 1), event(pool[71], 2, start),
                       event(pool[72], 3, start + length - 1), event(pool[73], 4, start + length)])
            traffic(4)
            case.beat([watermark(case.engine.pane_start + length)])

    # a pane length with its top bit set
    case.beat([set_pane_length(0x80000001), clear(0)])
    case.beat([event(pool[80], 5, 0x80000000), event(pool[81], 6, 0x80000001), event(pool[82], 7, 0)])
    case.beat([watermark(0x80000000), event(pool[83], 8, 0x80000000), watermark(0x80000001)])


def spills(case):
    """Late and early events, and a storm of tag misses onto a few slots of every slice."""
    rng = case.rng
    length = 100
    case.beat([set_window(2), set_pane_length(length), clear(1000)])
    pool = random_keys(rng, 60)

    # late and early events at the pane edges
    for _ in range(30):
        start = case.engine.pane_start
        times = [start - 1, start, start + length - 1, start + length,
                 rng.randrange(start), start + length + rng.getrandbits(20)]
        case.beat([event(rng.choice(pool), value(rng), rng.choice(times)) for _ in range(4)])
    case.beat([watermark(case.engine.pane_start + length)])

    # every event of the storm lands on four slots of each slice
    owners = {}
    for slice_index in range(8):
        for slot in rng.sample(range(128), 4):
            owners[(slice_index, slot)] = rng.getrandbits(38)
    places = sorted(owners)
    for _ in range(300):
        slots = []
        for _ in range(4):
            slice_index, slot = rng.choice(places)
            tag = owners[(slice_index, slot)] if rng.random() < 0.1 else rng.getrandbits(38)
            slots.append(event(key_at(slice_index, slot, tag), value(rng), open_time(case, rng)))
        case.beat(slots)
    case.beat([watermark(case.engine.pane_start + length)])

    # one slice alone, back to back
    slice_index, slot = places[0]
    for _ in range(60):
        case.beat([event(key_at(slice_index, slot, rng.getrandbits(38)), value(rng),
                         open_time(case, rng)) for _ in range(4)])
    for _ in range(3):
        case.beat([watermark(case.engine.pane_start + length)])

    # tag misses on slices 4, 5 and 6 alone, four a beat, so that every stage of the south
    # chain has a backlog and must let the records of the slices before it take turns
    case.drain()
    case.share((4, 5, 6))
    owned = {slice_index: (rng.randrange(128), rng.getrandbits(38)) for slice_index in (4, 5, 6)}
    case.beat([event(key_at(slice_index, slot, tag), 1, open_time(case, rng))
               for slice_index, (slot, tag) in sorted(owned.items())])
    for index in range(360):
        slots = []
        for lane in range(4):
            slice_index = 4 + (4 * index + lane) % 3
            slot, _ = owned[slice_index]
            slots.append(event(key_at(slice_index, slot, rng.getrandbits(38)), value(rng), open_time(case, rng)))
        case.beat(slots)
    case.beat([watermark(case.engine.pane_start + length)])


def wrap(case):
    """65,536 events to one key in one pane wrap its count to zero, and the key stays live."""
    rng = case.rng
    length = 1 << 20
    case.beat([set_window(2), set_pane_length(length), clear(0)])
    key = rng.getrandbits(48)
    slice_index, slot = place_of(key)
    case.beat([event(key, 0xFFFF, 7)] * 4, repeat=65536 // 4)
    case.beat([watermark(length)])
    case.beat([event(key, 0x8000, length + 1), event(key, 0x8000, length + 2),
               event(key, 0x8000, length + 3),
               event(key_at(slice_index, slot, rng.getrandbits(38)), 1, length + 4)])
    case.beat([watermark(2 * length)])
    case.beat([watermark(3 * length)])
    case.beat([watermark(4 * length)])
    # the slot is free again
    case.beat([event(key_at(slice_index, slot, rng.getrandbits(38)), 11, 4 * length)])
    case.beat([watermark(5 * length)])


def resets(case):
    """Reset alone, in mid-traffic and at its minimum length, with a beat right behind it."""
    rng = case.rng
    pool = random_keys(rng, 300)

    def traffic(beats):
        for _ in range(beats):
            case.beat([event(rng.choice(pool), value(rng), open_time(case, rng))
                       for _ in range(4)])

    # the reset state: W = 1, L = 4,096, P = 0
    traffic(30)
    case.beat([event(pool[0], 5, 4095), event(pool[0], 6, 4096), watermark(4096)])
    traffic(10)

    # pending settings are forgotten by a reset
    case.beat([set_window(5), set_pane_length(64)])
    case.drain(5)
    case.reset(MINIMUM_RESET)
    case.beat([clear(0), event(pool[1], 1, 100), watermark(4096)])

    # reset in mid-traffic while a close is being emitted
    case.beat([set_window(3), set_pane_length(64), clear(0)])
    for delay in (0, 7, 40, 150):
        traffic(80)
        case.beat([watermark(case.engine.pane_start + 64)])
        traffic(20)
        case.beat([watermark(case.engine.pane_start + 64)])
        case.reset(MINIMUM_RESET + rng.randrange(3) * 5, delay)
        case.beat([set_window(3), set_pane_length(64), clear(0)])

    # reset with nothing in flight
    traffic(20)
    case.beat([watermark(64)])
    case.drain(3)
    case.reset(MINIMUM_RESET)
    traffic(10)
    case.beat([watermark(3 * 4096)])


def far_watermark_full_queue(case):
    """A far watermark whose close reaches the head of a full command queue while the port holds one
    credit, at W = 2 and W = 8. Every slot of one slice is live, so its sweep takes one command every
    other cycle, and one event a beat for it keeps its queue full."""
    rng = case.rng
    busy = 5
    length = 1000
    own = [key_at(busy, slot, rng.getrandbits(38)) for slot in range(128)]
    others = [key for key in random_keys(rng, 200) if place_of(key)[0] != busy]

    def traffic(beats):
        for _ in range(beats):
            case.beat([event(rng.choice(own), value(rng), open_time(case, rng))]
                      + [event(rng.choice(others), value(rng), open_time(case, rng)) for _ in range(3)])

    # The busy slice steps all 128 slots at every close, those that emit no record too, and takes
    # the 48 commands queued ahead of a close first, two cycles each while it sweeps. The bench's
    # drain allowance counts records alone.
    case.drain_floor(2 * (128 + 48))
    for window, crossing in ((2, 5), (8, 12)):
        case.watch(busy)
        case.beat([set_window(window), set_pane_length(length), clear(0)])
        for start in range(0, 128, 4):
            case.beat([event(key, value(rng), open_time(case, rng)) for key in own[start:start + 4]])
        for start in range(0, 64, 4):
            case.beat([event(key, value(rng), open_time(case, rng)) for key in others[start:start + 4]])

        # the close starts the sweep, and the far watermark is queued behind 48 commands
        case.beat([watermark(length)])
        traffic(120)
        start = case.engine.pane_start
        case.beat([event(rng.choice(own), value(rng), start), event(rng.choice(others), value(rng), start),
                   event(rng.choice(own), value(rng), start), watermark(start + crossing * length + 7)])
        traffic(200)
        case.beat([watermark(case.engine.pane_start + length)])
        case.drain()


def late_early_one_slice(case):
    """64 late and 64 early events to one slice among events to every slice: four in one beat, one
    each beside events of the open pane, at the pane edges, and while the slice's command queue is
    full. None of them is written to the queue, so a credit spent on one would never return."""
    rng = case.rng
    target = 2
    length = 200
    own = [key_at(target, slot, rng.getrandbits(38)) for slot in rng.sample(range(128), 48)]
    pool = random_keys(rng, 200)

    def late(key, edge=False):
        start = case.engine.pane_start
        return event(key, value(rng), start - 1 if edge else start - 1 - rng.randrange(3 * length))

    def early(key, edge=False):
        start = case.engine.pane_start
        return event(key, value(rng), start + length if edge else start + length + rng.randrange(2 * length))

    def normal(keys):
        return event(rng.choice(keys), value(rng), open_time(case, rng))

    def traffic(beats):
        for _ in range(beats):
            case.beat([normal(own if rng.random() < 0.3 else pool) for _ in range(4)])

    case.beat([set_window(3), set_pane_length(length), clear(1000)])
    traffic(40)

    # four to the slice in one beat
    for _ in range(4):
        case.beat([late(rng.choice(own)) for _ in range(4)])
        traffic(3)
        case.beat([early(rng.choice(own)) for _ in range(4)])
        traffic(3)
    case.beat([watermark(case.engine.pane_start + length)])

    # one of each beside events of the open pane, and at the pane edges
    for _ in range(16):
        case.beat([late(rng.choice(own)), normal(own), early(rng.choice(own)), normal(pool)])
    case.beat([watermark(case.engine.pane_start + length)])
    for _ in range(8):
        case.beat([normal(own), late(rng.choice(own), edge=True), early(rng.choice(own), edge=True), normal(pool)])
    traffic(10)

    # while the slice sweeps 48 keys and events to it alone fill its queue
    case.beat([watermark(case.engine.pane_start + length)])
    for _ in range(12):
        for _ in range(6):
            case.beat([normal(own) for _ in range(4)])
        case.beat([late(rng.choice(own)), late(rng.choice(own)), early(rng.choice(own)), early(rng.choice(own))])
    traffic(40)
    case.beat([watermark(case.engine.pane_start + length)])
    case.drain()

    reasons = [m.field(record, 108, 2) for record in case.engine.spills
               if place_of(m.field(record, 0, 48))[0] == target]
    if reasons.count(m.REASON_LATE) != 64 or reasons.count(m.REASON_EARLY) != 64:
        raise AssertionError("%s: %d late and %d early events to slice %d" % (
            case.name, reasons.count(m.REASON_LATE), reasons.count(m.REASON_EARLY), target))


# Interface, section Flow control and back-pressure: the clear of a far watermark waits for its W
# sweeps, each bounded by the emit port at 512 cycles with 1,024 live keys, and a watermark that
# crosses more than eight panes waits up to 40 cycles for the new pane start. The registered
# ready can refuse one more cycle after room appears.
EMIT_CYCLES_PER_CLOSE = 512
DIVIDER_CYCLES = 40
READY_CYCLES = 1


def far_watermark_every_slot(case):
    """A watermark that crosses ten panes at W = 8 with every slot of every slice live, and four
    events a beat behind it. Its eight closes emit 1,024 records each."""
    rng = case.rng
    window = 8
    length = 1000
    crossing = 10
    keys = every_slot_keys(rng)
    case.beat([set_window(window), set_pane_length(length), clear(0)])
    order = list(keys)
    rng.shuffle(order)
    for start in range(0, len(order), 4):
        case.beat([event(key, value(rng), open_time(case, rng)) for key in order[start:start + 4]])

    case.refusals(window * EMIT_CYCLES_PER_CLOSE + DIVIDER_CYCLES + READY_CYCLES)
    case.beat([event(rng.choice(keys), value(rng), open_time(case, rng)) for _ in range(3)]
              + [watermark(crossing * length + 3)])
    for _ in range(2000):
        case.beat([event(rng.choice(keys), value(rng), open_time(case, rng)) for _ in range(4)])
    case.beat([watermark(case.engine.pane_start + length)])


# Latencies counted from the registers that the Specification names, in edges from the transfer of a
# beat. The beat is in the pin register at that edge. Pane control takes three stages, the command
# queue is written and the port sends, and the command reaches the slice's issue stage four cycles
# after that (chapter Command queues). An operation issued at E0 queues its record or miss in E4,
# and the slice output register, one merge stage per slice of the row, the packer or the spill link,
# the port's output register and the transfer follow.
ISSUE_CYCLES = 3 + 1 + 1 + 4
QUEUED_CYCLES = 4
CHAIN_STAGES = 4
OUT_CYCLES = 1 + CHAIN_STAGES + 1 + 1 + 1

# A close is taken at issue, and the cursor waits two cycles after it and up to one more for its
# step parity. The end marker follows 128 steps of two cycles.
SWEEP_CYCLES = 2 * 128
CLOSE_IN_CYCLES = ISSUE_CYCLES + 2 + 1
CLOSE_DEADLINE = CLOSE_IN_CYCLES + SWEEP_CYCLES + QUEUED_CYCLES + OUT_CYCLES
SPILL_LATENCY = ISSUE_CYCLES + QUEUED_CYCLES + OUT_CYCLES

ROW_PAIRS = [(first, second) for first in range(4) for second in range(first + 1, 4)]


def row_pairs(case):
    """Every slot of two slices of a row and of their twins in the other row, for each of the six
    pairs. Each row then has 256 records, one a cycle from its two slices, which the chain must pass
    at one a cycle, so the tlast beat is due one sweep after the close plus the fixed latencies."""
    rng = case.rng
    length = 1 << 20
    case.close_deadline(CLOSE_DEADLINE)
    for pair in ROW_PAIRS:
        slices = list(pair) + [index + 4 for index in pair]
        case.beat([set_window(1), set_pane_length(length), clear(0)])
        for slot in range(128):
            case.beat([event(key_at(slice_index, slot, rng.getrandbits(38)), value(rng), rng.randrange(length))
                       for slice_index in slices])
        case.drain(64)
        case.beat([watermark(length)])
        case.drain(16)


def spill_pairs(case):
    """Tag misses from two slices of one row, one every other cycle from each, for the six pairs of
    each row. The spill port takes one record a cycle, so each slice's spills must leave at the rate
    of its misses and the group's last spill is due one latency after its last beat."""
    rng = case.rng
    length = 1 << 20
    misses = 256
    for row in (0, 4):
        for pair in ROW_PAIRS:
            slices = [row + index for index in pair]
            owners = {slice_index: (rng.randrange(128), rng.getrandbits(38)) for slice_index in slices}
            case.beat([set_window(1), set_pane_length(length), clear(0)])
            case.beat([event(key_at(slice_index, slot, tag), 1, 0) for slice_index, (slot, tag) in owners.items()])
            case.drain(32)
            case.spill_deadline(misses - 1 + SPILL_LATENCY)
            for index in range(misses):
                slot, tag = owners[slices[index % 2]]
                case.beat([event(key_at(slices[index % 2], slot, tag ^ (1 + index)), value(rng), rng.randrange(length))])
            case.drain(32)


LARGEST_TIME = (1 << 32) - 1


def pane_crossings(case):
    """Watermarks that cross each number of panes from 1 to 12 at every window length, each followed
    by events at the edges of the new pane, then pane starts and lengths that put one boundary
    P + iL, for each i from 1 to 11, just past the largest time, with a watermark at that time."""
    rng = case.rng
    keys = random_keys(rng, 40)
    length = 100

    def at(time):
        return event(rng.choice(keys), value(rng), time)

    def in_pane():
        return event(rng.choice(keys), value(rng), open_time(case, rng))

    # Specification, section Ingest and crossbar: the boundaries P + iL for i = 1 to 9 are
    # compared at once, and a watermark that crosses nine panes or more goes to the divider
    for window in range(1, 9):
        case.beat([set_window(window), set_pane_length(length), clear(1000)])
        crossings = list(range(1, 13))
        rng.shuffle(crossings)
        for crossing in crossings:
            case.beat([in_pane() for _ in range(4)])
            new = case.engine.pane_start + crossing * length
            mark = new + rng.choice([0, length - 1, rng.randrange(length)])
            case.beat([in_pane(), watermark(mark), at(new - 1), at(new + length)])
            case.beat([at(new), at(new + length - 1), at(new + length), at(new - 1)])
        case.drain()

    # Interface: times are unsigned 32-bit values (its opening), and a watermark closes every pane
    # whose end is at or before its time (section Panes, watermarks and clear). Boundary i is the
    # first one past the largest time, so a watermark at that time crosses i - 1 panes and leaves
    # a pane whose end no time reaches.
    for window in (8, 3):
        for index in range(1, 12):
            start = rng.randrange(1, 1 << 16)
            lowest = (LARGEST_TIME - start) // index + 1
            highest = LARGEST_TIME if index == 1 else (LARGEST_TIME - start) // (index - 1)
            pane = rng.choice([lowest, highest, rng.randint(lowest, highest)])
            if not start + (index - 1) * pane <= LARGEST_TIME < start + index * pane:
                raise AssertionError("%s: boundary %d of length %d is not the first past the largest time"
                                     % (case.name, index, pane))
            new = start + (index - 1) * pane
            case.beat([set_window(window), set_pane_length(pane), clear(start)])
            case.beat([at(start), at(LARGEST_TIME), at(start - 1), at(min(start + pane, LARGEST_TIME))])
            case.beat([at(start), watermark(LARGEST_TIME), at(LARGEST_TIME), at(new - 1)])
            case.beat([at(new), at(LARGEST_TIME), watermark(LARGEST_TIME), at(new - 1)])
        case.drain()


CASES = {
    "workload": (workload, 1),
    "stress": (stress, 2),
    "window1": (lambda case: windowed(case, 1), 3),
    "window3": (lambda case: windowed(case, 3), 4),
    "window8": (lambda case: windowed(case, 8), 5),
    "clear": (clears, 6),
    "spill": (spills, 7),
    "wrap": (wrap, 8),
    "reset": (resets, 9),
}

# Cases run outside the sign-off bench, written only when named (the directed cases by make
# engine-directed, and the long workloads by make engine-throughput-long). The long workload has
# the same seed as the workload, so its first 8,192 beats are the workload's own. The other three
# take every slot of every slice, and the 256-key sets of seeds 1 to 1,000 whose busiest slice
# holds the most and the fewest keys.
LONG_BEATS = 32768
LONG_CASES = {
    "workload_long": (lambda case: workload(case, LONG_BEATS), 1),
    "workload_every_slot": (lambda case: workload(case, LONG_BEATS, every_slot_keys(case.rng)), 2),
    "workload_worst": (lambda case: workload(case, LONG_BEATS, random_keys(random.Random(key_set_seed()), 256)), 3),
    "workload_even": (lambda case: workload(case, LONG_BEATS,
                                            random_keys(random.Random(key_set_seed(worst=False)), 256)), 4),
    "release_1_0_long": (release_1_0_long, 1),
    "pane_length": (pane_length, 11),
    "far_watermark_full_queue": (far_watermark_full_queue, 12),
    "late_early_one_slice": (late_early_one_slice, 13),
    "far_watermark_every_slot": (far_watermark_every_slot, 14),
    "row_pairs": (row_pairs, 15),
    "spill_pairs": (spill_pairs, 16),
    "pane_crossings": (pane_crossings, 17),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "engine"))
    parser.add_argument("cases", nargs="*", help="cases to write (default: every case of the sign-off bench)")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases or CASES:
        build, seed = CASES[name] if name in CASES else LONG_CASES[name]
        case = Case(name, seed)
        build(case)
        case.write(folder)
        print(case.summary())


if __name__ == "__main__":
    main()
