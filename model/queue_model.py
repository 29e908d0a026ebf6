#!/usr/bin/env python3
"""Cycle model of the engine's command paths, for sizing the top's command queues."""

import argparse
import ctypes
import json
import multiprocessing
import random
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import swag_model as m  # noqa: E402
from gen_engine_cases import random_keys  # noqa: E402

# slot kinds of the core
EMPTY = 0
EVENT = 1
CLOSE = 2
CLEAR = 3
CONTROL = 4
SPILLED = 5

SLICES = 8
LANES = 4
STATISTICS = ("offered", "refused", "events", "cycles", "longest_sweep", "misses", "longest_refusal", "pool_peak",
              "pool_demand", "port_holds")

# settings of the core, in its order, with the calibrated values
SETTINGS = {
    "shared": 0,
    "depth": 4,
    "credits": 16,
    "command_latency": 4,
    "credit_latency": 3,
    "close_wait": 4,
    "settle": 2,
    "record_buffer": 64,
    "spill_queue": 8,
    "busy": 7,
    "spill_window": 4,
    "window_start": 4,
    "pool": 0,
    "pool_size": 0,
    "pool_group": 8,
    "pool_moves": 1,
    "pool_ports": 4,
    "pool_late": 0,
}

POOLS = {"ideal": 1, "fifo": 2}

# refused cycles of release 1.0's long workload at the register-transfer level,
# before the first close and after each of the eight (Engine throughput 1)
RTL_REFUSED = (3, 4, 3, 14, 4, 10, 2, 10, 0)
RTL_OFFERED = 32818
RTL_EVENTS = 131062

# refused cycles of the release 1.1 RTL on the bench's long cases, by close
# (Engine throughput 2); every close not listed refuses none
RTL_LONG_CLOSES = 32
RTL_LONG = {
    "workload_long": {},
    "workload_every_slot": {},
    "workload_worst": {1: 21, 6: 7, 8: 5, 10: 4, 11: 21, 12: 13, 17: 9, 20: 4, 23: 22, 25: 26, 26: 1},
    "workload_even": {},
}

_core = None


def core(path):
    global _core
    if _core is None:
        library = ctypes.CDLL(str(path))
        library.queue_run.restype = ctypes.c_int64
        library.queue_run.argtypes = [ctypes.c_void_p, ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int64,
                                      ctypes.c_void_p, ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int64,
                                      ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int64]
        _core = library
    return _core


def place(key):
    return m.split_hash(m.hash_key(key))


# traffic from the engine bench's case files

STIMULUS_BEAT = 0
STIMULUS_IDLE = 1
STIMULUS_END = 15


def traffic_from_case(path):
    """Slots of a stimulus file, classified against the pane state as the top would, and the idle
    cycles ahead of each beat."""
    window, length, pending_window, pending_length, start = 1, 4096, 1, 4096, 0
    rows, tags, gaps = [], [], []
    idle = 0
    for line in Path(path).read_text().split():
        operation, count, word = int(line[0], 16), int(line[1:8], 16), int(line[8:], 16)
        if operation == STIMULUS_IDLE:
            idle += count
            continue
        if operation == STIMULUS_END:
            break
        if operation != STIMULUS_BEAT:
            raise ValueError("%s: stimulus operation %d is not modelled" % (path, operation))
        beat_rows, beat_tags = [], []
        for lane in range(LANES):
            slot = m.field(word, 128 * lane, 128)
            kind = m.field(slot, 0, 2)
            row, tag = [EMPTY, 0, 0, 0], 0
            if kind == m.SLOT_EVENT:
                time = m.field(slot, 80, 32)
                if start <= time < start + length:
                    slice_index, slot_index, tag = place(m.field(slot, 16, 48))
                    row = [EVENT, slice_index, slot_index, 0]
                else:
                    row = [SPILLED, 0, 0, 0]
            elif kind == m.SLOT_WATERMARK:
                time = m.field(slot, 80, 32)
                crossed = (time - start) // length if time >= start + length else 0
                if crossed:
                    start += crossed * length
                    row = [CLOSE, 0, 0, min(crossed, window)]
                else:
                    row = [CONTROL, 0, 0, 0]
            elif kind == m.SLOT_CONFIG:
                operation_code, argument = m.field(slot, 2, 2), m.field(slot, 16, 32)
                row = [CONTROL, 0, 0, 0]
                if operation_code == m.CONFIG_WINDOW and 1 <= (argument & 15) <= 8:
                    pending_window = argument & 15
                elif operation_code == m.CONFIG_PANE_LENGTH and argument:
                    pending_length = argument
                elif operation_code == m.CONFIG_CLEAR:
                    window, length, start = pending_window, pending_length, m.field(slot, 80, 32)
                    row = [CLEAR, 0, 0, window]
            beat_rows.append(row)
            beat_tags.append(tag)
        rows.extend([beat_rows] * count)
        tags.extend([beat_tags] * count)
        gaps.extend([idle] + [0] * (count - 1))
        idle = 0
    return (numpy.array(rows, dtype=numpy.int32), numpy.array(tags, dtype=numpy.uint64),
            numpy.array(gaps, dtype=numpy.int64))


# traffic from a key set

def keys_256(seed):
    """The key set that the bench draws as random_keys(random.Random(seed), 256)."""
    return [place(key) for key in random_keys(random.Random(seed), 256)]


def keys_full(seed):
    """One key on every slot of every slice, tags at random."""
    rng = random.Random(seed)
    return [(slice_index, slot, rng.getrandbits(38)) for slot in range(128) for slice_index in range(SLICES)]


def traffic_from_keys(keys, beats, interval, seed, repeat=0.0, window=8):
    """Four events a beat drawn from keys, a watermark in the last slot of every interval-th beat.

    The first beat sets the window and clears, as the workload does. With repeat above zero an
    event takes the key of the event before it with that probability.
    """
    rng = numpy.random.default_rng(seed)
    places = numpy.array(keys, dtype=numpy.uint64)
    draw = rng.integers(0, len(keys), size=beats * LANES)
    if repeat > 0:
        same = rng.random(beats * LANES) < repeat
        same[0] = False
        index = numpy.arange(beats * LANES)
        index[same] = 0
        numpy.maximum.accumulate(index, out=index)
        draw = draw[index]
    chosen = places[draw]
    rows = numpy.zeros((beats, LANES, 4), dtype=numpy.int32)
    rows[:, :, 0] = EVENT
    rows[:, :, 1] = chosen[:, 0].reshape(beats, LANES).astype(numpy.int32)
    rows[:, :, 2] = chosen[:, 1].reshape(beats, LANES).astype(numpy.int32)
    tags = chosen[:, 2].reshape(beats, LANES).copy()
    rows[0, 0] = (CONTROL, 0, 0, 0)
    rows[0, 1] = (CLEAR, 0, 0, window)
    tags[0, :2] = 0
    marks = numpy.arange(interval - 1, beats, interval)
    rows[marks, 3] = (CLOSE, 0, 0, 1)
    tags[marks, 3] = 0
    return rows, tags


# one run

def run(rows, tags, settings, core_path, room=1 << 16, gaps=None):
    library = core(core_path)
    rows = numpy.ascontiguousarray(rows, dtype=numpy.int32)
    tags = numpy.ascontiguousarray(tags, dtype=numpy.uint64)
    if gaps is None:
        gaps = numpy.zeros(len(rows), dtype=numpy.int64)
    gaps = numpy.ascontiguousarray(gaps, dtype=numpy.int64)
    values = numpy.array([settings[name] for name in SETTINGS], dtype=numpy.int64)
    statistics = numpy.zeros(len(STATISTICS), dtype=numpy.int64)
    refusals = numpy.zeros(2 * room, dtype=numpy.int64)
    backlog = numpy.zeros(SLICES + SLICES * LANES + SLICES, dtype=numpy.int64)
    closes = int(numpy.count_nonzero(rows[:, :, 0] == CLOSE))
    per_close = numpy.zeros(closes + 1, dtype=numpy.int64)
    library.queue_run(rows.ctypes.data, tags.ctypes.data, gaps.ctypes.data, len(rows), values.ctypes.data,
                      statistics.ctypes.data, refusals.ctypes.data, room, backlog.ctypes.data,
                      per_close.ctypes.data, len(per_close))
    result = dict(zip(STATISTICS, (int(value) for value in statistics)))
    count = min(result["refused"], room)
    pairs = refusals[:2 * count].reshape(count, 2)
    result["refusals"] = [(int(close), int(offset)) for close, offset in pairs]
    # refusals of the measured window, which leaves out the configuration beat's own cost
    result["per_close"] = [int(value) for value in per_close]
    result["refused_window"] = sum(result["per_close"])
    result["queue_peak"] = [int(value) for value in backlog[:SLICES]]
    result["bank_peak"] = [int(value) for value in backlog[SLICES:SLICES + SLICES * LANES]]
    result["path_peak"] = [int(value) for value in backlog[SLICES + SLICES * LANES:]]
    return result


def organisation(name, changes=()):
    """'banked:D' for a bank of D per lane, 'shared:N' for N entries that any lane fills,
    'ideal:P:S:G' and 'fifo:P:S:G[:M]' for P private entries per slice and S pooled entries per
    group of G slices, with settings changed by NAME=VALUE pairs."""
    kind, _, size = name.partition(":")
    settings = dict(SETTINGS)
    if kind in POOLS:
        fields = [int(field) for field in size.split(":")]
        if len(fields) not in (3, 4) or (kind == "ideal" and len(fields) == 4):
            raise ValueError("%s: expected %s:P:S:G%s" % (name, kind, "[:M]" if kind == "fifo" else ""))
        private, pooled, group = fields[:3]
        if group not in (1, 2, 4, 8):
            raise ValueError("%s: a pool serves 1, 2, 4 or 8 slices" % name)
        settings["shared"] = 1
        settings["depth"] = private
        settings["pool"] = POOLS[kind]
        settings["pool_size"] = pooled
        settings["pool_group"] = group
        if len(fields) == 4:
            settings["pool_moves"] = fields[3]
    else:
        settings["shared"] = {"banked": 0, "shared": 1}[kind]
        settings["depth"] = int(size)
    for change in changes:
        name, _, value = change.partition("=")
        if name not in SETTINGS:
            raise ValueError("no setting %s" % name)
        settings[name] = int(value)
    return settings


UNBOUNDED = 1 << 30
LARGEST = 128
LARGEST_POOL = 256


# calibration

def per_close(result, closes):
    counts = [0] * (closes + 1)
    for close, _ in result["refusals"]:
        counts[min(close, closes)] += 1
    return counts


def calibrate(arguments):
    rows, tags, gaps = traffic_from_case(Path(arguments.case) / "release_1_0_long_stimulus.hex")
    settings = organisation(arguments.organisation, arguments.set)
    result = run(rows, tags, settings, arguments.core, gaps=gaps)
    counts = per_close(result, len(RTL_REFUSED) - 1)
    changed = ", ".join(arguments.set) or "calibrated settings"
    print("calibration on %s, %d beats, organisation %s, %s" % (arguments.case, len(rows), arguments.organisation,
                                                                changed))
    print("%-22s %8s %8s" % ("refused cycles", "rtl", "model"))
    labels = ["before the first close"] + ["after close %d" % index for index in range(1, len(RTL_REFUSED))]
    for label, rtl, model in zip(labels, RTL_REFUSED, counts):
        print("%-22s %8d %8d%s" % (label, rtl, model, "" if rtl == model else "  differs"))
    total = sum(RTL_REFUSED)
    print("%-22s %8d %8d" % ("total", total, result["refused"]))
    print("%-22s %8d %8d" % ("offered cycles", RTL_OFFERED, result["offered"]))
    print("events per offered cycle: rtl %.4f, model %.4f" % (
        RTL_EVENTS / RTL_OFFERED, result["events"] / result["offered"]))
    print("model offsets:", " ".join("%d:%d" % pair for pair in result["refusals"]))
    differing = sum(1 for rtl, model in zip(RTL_REFUSED, counts) if rtl != model)
    if differing:
        print("CALIBRATION FAIL: %d of %d closes differ from the RTL, %d refused against %d" % (
            differing, len(RTL_REFUSED), result["refused"], total))
        return 1
    print("CALIBRATION PASS: the refused cycles of all %d closes equal the RTL's" % len(RTL_REFUSED))
    return 0


# the bench's long cases

def long_cases(arguments):
    settings = organisation(arguments.organisation, arguments.set)
    print("bench cases in %s, organisation %s" % (arguments.case, arguments.organisation))
    print("%-20s %6s %6s %7s %7s %7s %8s  %s" % ("case", "beats", "misses", "refused", "rtl", "longest", "figure",
                                                   "refused by close, model/rtl where they differ"))
    failed = 0
    for name in arguments.cases:
        rows, tags, gaps = traffic_from_case(Path(arguments.case) / ("%s_stimulus.hex" % name))
        result = run(rows, tags, settings, arguments.core, gaps=gaps)
        counts = result["per_close"]
        rtl = [RTL_LONG[name].get(close, 0) for close in range(len(counts))]
        # every slot after the configuration beat holds an event or a watermark
        slots = LANES * (len(rows) - 1)
        figure = slots / (len(rows) - 1 + result["refused_window"])
        listed = " ".join("%d:%d" % (close, count) for close, count in enumerate(counts) if count)
        differing = " ".join("%d:%d/%d" % (close, model, reference)
                             for close, (model, reference) in enumerate(zip(counts, rtl)) if model != reference)
        print("%-20s %6d %6d %7d %7d %7d %8.4f  %s" % (
            name, len(rows), result["misses"], result["refused_window"], sum(rtl), result["longest_refusal"],
            figure, differing or "equal"))
        if listed:
            print("%-20s model by close: %s" % ("", listed))
        if len(counts) != RTL_LONG_CLOSES + 1 or differing:
            failed += 1
    if failed:
        print("LONG CASES FAIL: %d of %d cases differ from the RTL by close" % (failed, len(arguments.cases)))
        return 1
    print("LONG CASES PASS: every case refuses the RTL's cycles after every close")
    return 0


# pooled organisations that must equal a shared queue

POOL_CHECK_CASES = ("release_1_0_long",) + tuple(sorted(RTL_LONG))


def pool_check(arguments):
    """A pool of one slice and no entries is the shared queue of its private depth, and an ideal pool of
    one slice is the shared queue of its private and pooled entries together."""
    fields = ("refused", "refusals", "per_close", "queue_peak", "path_peak", "events", "cycles", "longest_refusal")
    pairs = []
    for depth in arguments.depths:
        pairs += [("ideal:%d:0:1" % depth, "shared:%d" % depth), ("fifo:%d:0:1" % depth, "shared:%d" % depth),
                  ("fifo:%d:0:1:2" % depth, "shared:%d" % depth),
                  ("ideal:%d:%d:1" % (depth - 8, 8), "shared:%d" % depth)]
    changed = ", ".join(arguments.set)
    print("pooled organisations against shared queues on %s%s" % (
        arguments.case, ", pooled runs with " + changed if changed else ""))
    failed = 0
    for case in POOL_CHECK_CASES:
        rows, tags, gaps = traffic_from_case(Path(arguments.case) / ("%s_stimulus.hex" % case))
        for name, reference_name in pairs:
            reference = run(rows, tags, organisation(reference_name), arguments.core, room=4096, gaps=gaps)
            result = run(rows, tags, organisation(name, arguments.set), arguments.core, room=4096, gaps=gaps)
            differing = [field for field in fields if result[field] != reference[field]]
            print("%-20s %-14s %-10s refused %4d against %4d  %s" % (
                case, name, reference_name, result["refused"], reference["refused"],
                "differs in " + ", ".join(differing) if differing else "equal"))
            failed += bool(differing)
    if failed:
        print("POOL CHECK FAIL: %d of %d runs differ from the shared queue" % (failed, len(pairs) * len(POOL_CHECK_CASES)))
        return 1
    print("POOL CHECK PASS: every pooled run equals its shared queue, refusal for refusal")
    return 0


# sizing runs

def smallest(rows, tags, kind, start, core_path):
    """Smallest queue of one organisation that refuses no cycle after the configuration beat."""
    size = max(1, start)
    while size <= LARGEST:
        result = run(rows, tags, organisation("%s:%d" % (kind, size)), core_path, room=16)
        if result["refused_window"] == 0:
            return size
        size += 1
    return LARGEST + 1


def sized(job):
    kind, seed, beats, interval, names, core_path, repeat = job
    keys = keys_256(seed) if kind == "256" else keys_full(seed)
    rows, tags = traffic_from_keys(keys, beats, interval, seed, repeat)
    outcome = {"kind": kind, "seed": seed, "interval": interval, "repeat": repeat, "beats": beats}
    counts = [0] * SLICES
    for slice_index, _, _ in keys:
        counts[slice_index] += 1
    live = [len({slot for s, slot, _ in keys if s == slice_index}) for slice_index in range(SLICES)]
    outcome["busiest_share"] = max(counts) / len(keys)
    outcome["busiest_live"] = max(live)
    for name in names:
        settings = organisation(name)
        result = run(rows, tags, settings, core_path, room=4096)
        outcome["misses"] = result["misses"]
        outcome[name] = {
            "refused": result["refused_window"],
            "worst_close": max(result["per_close"]),
            "longest_refusal": result["longest_refusal"],
            "queue_peak": max(result["queue_peak"]),
            "bank_peak": max(result["bank_peak"]),
            "path_peak": max(result["path_peak"]),
            "longest_sweep": result["longest_sweep"],
            "events_per_cycle": result["events"] / (beats + result["refused_window"]),
        }
    # the fill without a limit is a lower bound, and the search climbs from just below it
    outcome["needed_shared"] = smallest(rows, tags, "shared", outcome[names[0]]["queue_peak"] - 2, core_path)
    outcome["needed_banked"] = smallest(rows, tags, "banked", outcome[names[1]]["bank_peak"] - 2, core_path)
    return outcome


def sizing(arguments):
    names = ["shared:%d" % UNBOUNDED, "banked:%d" % UNBOUNDED] + arguments.organisation
    jobs = []
    for interval in arguments.intervals_256:
        for seed in list(range(1, arguments.sets_256 + 1)) + arguments.extra_256:
            jobs.append(("256", seed, arguments.beats, interval, names, arguments.core, 0.0))
    for interval in arguments.intervals_full:
        for seed in range(1, arguments.sets_full + 1):
            jobs.append(("full", seed, arguments.beats, interval, names, arguments.core, 0.0))
    for interval in arguments.intervals_repeat:
        for seed in range(1, arguments.sets_repeat + 1):
            jobs.append(("256", seed, arguments.beats, interval, names, arguments.core, arguments.repeat))
    with multiprocessing.Pool(arguments.jobs) as pool:
        outcomes = pool.map(sized, jobs, chunksize=4)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps({"organisations": names, "runs": outcomes}))
    report(outcomes, names)
    return 0


def percentiles(values):
    values = numpy.array(values)
    return [int(numpy.percentile(values, point, method="higher")) for point in (50, 90, 99, 100)]


def report(outcomes, names):
    groups = {}
    for outcome in outcomes:
        label = "%s keys%s" % (outcome["kind"], ", repeat %.2f" % outcome["repeat"] if outcome["repeat"] else "")
        groups.setdefault((label, outcome["beats"], outcome["interval"]), []).append(outcome)
    unbounded_shared, unbounded_banked = names[0], names[1]
    print("%-26s %7s %8s %5s  %-20s %-20s %-20s %-20s" % (
        "key sets", "beats", "interval", "sets", "needed N p50/90/99/max", "needed D p50/90/99/max",
        "fill, no limit", "whole path, no limit"))
    for (label, beats, interval), group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], -item[0][2])):
        needed = percentiles([outcome["needed_shared"] for outcome in group])
        depth = percentiles([outcome["needed_banked"] for outcome in group])
        shared = percentiles([outcome[unbounded_shared]["queue_peak"] for outcome in group])
        path = percentiles([outcome[unbounded_shared]["path_peak"] for outcome in group])
        print("%-26s %7d %8d %5d  %-20s %-20s %-20s %-20s" % (
            label, beats, interval, len(group), "/".join(map(str, needed)), "/".join(map(str, depth)),
            "/".join(map(str, shared)), "/".join(map(str, path))))
    print()
    print("%-26s %7s %8s  %s" % ("key sets", "beats", "interval", "  ".join("%-16s" % name for name in names[2:])))
    for (label, beats, interval), group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], -item[0][2])):
        cells = []
        for name in names[2:]:
            refused = [outcome[name]["refused"] for outcome in group]
            failing = sum(1 for value in refused if value)
            cells.append("%-16s" % ("%d sets, %d cyc" % (failing, sum(refused))))
        print("%-26s %7d %8d  %s" % (label, beats, interval, "  ".join(cells)))
    print()
    print("%-26s %7s %8s %-12s %5s %9s %11s %13s %13s" % (
        "key sets", "beats", "interval", "organisation", "sets", "refusing", "refused", "worst close",
        "longest run"))
    for (label, beats, interval), group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], -item[0][2])):
        for name in names[2:]:
            refused = [outcome[name]["refused"] for outcome in group]
            worst_close = [outcome[name]["worst_close"] for outcome in group]
            longest = [outcome[name]["longest_refusal"] for outcome in group]
            print("%-26s %7d %8d %-12s %5d %9d %11d %13s %13s" % (
                label, beats, interval, name, len(group), sum(1 for value in refused if value), sum(refused),
                "%d (p99 %d)" % (max(worst_close), percentiles(worst_close)[2]),
                "%d (p99 %d)" % (max(longest), percentiles(longest)[2])))
    worst = {}
    for outcome in outcomes:
        if outcome["kind"] == "256" and not outcome["repeat"]:
            if outcome["busiest_share"] > worst.get("share", 0):
                worst = {"share": outcome["busiest_share"], "seed": outcome["seed"]}
    if worst:
        print()
        print("256-key set with the largest busiest-slice share: seed %d, %.4f of the keys" % (
            worst["seed"], worst["share"]))


# pooled queues

def pool_name(family, size):
    """The organisation of a family 'ideal:P:G' or 'fifo:P:G[:M]' with a pool of size entries."""
    kind, private, group, *moves = family.split(":")
    return ":".join([kind, private, str(size), group] + moves)


def needed_pool(rows, tags, family, core_path, changes=()):
    """Smallest pool with which this run refuses no cycle after the configuration beat, or None when an
    unlimited pool still refuses, and LARGEST_POOL + 1 when a pool of LARGEST_POOL refuses. The unlimited
    run is returned too."""
    def refuses(size):
        trial = run(rows, tags, organisation(pool_name(family, size), changes), core_path, room=16)
        return trial["refused_window"] > 0

    unlimited = run(rows, tags, organisation(pool_name(family, UNBOUNDED), changes), core_path, room=16)
    if unlimited["refused_window"]:
        return None, unlimited

    # A pool as large as the largest demand that stage 1 saw repeats the unlimited run cycle for cycle.
    # The search walks down from there to the first pool that refuses, so every pool from the result up
    # refuses nothing.
    size = unlimited["pool_demand"]
    if size > LARGEST_POOL:
        if refuses(LARGEST_POOL):
            return LARGEST_POOL + 1, unlimited
        size = LARGEST_POOL
    for _ in range(8):
        if size == 0 or refuses(size - 1):
            return size, unlimited
        size -= 1

    # Far above the need, as at the shortest close intervals, the range is halved instead, which
    # assumes that a larger pool never refuses more.
    low = -1
    while size - low > 1:
        middle = (low + size) // 2
        if refuses(middle):
            low = middle
        else:
            size = middle
    return size, unlimited


def pooled_job(job):
    kind, seed, beats, interval, names, families, core_path, repeat, changes = job
    keys = keys_256(seed) if kind == "256" else keys_full(seed)
    rows, tags = traffic_from_keys(keys, beats, interval, seed, repeat)
    outcome = {"kind": kind, "seed": seed, "interval": interval, "repeat": repeat, "beats": beats}
    for name in names:
        result = run(rows, tags, organisation(name, changes), core_path, room=4096)
        outcome[name] = {
            "refused": result["refused_window"],
            "worst_close": max(result["per_close"]),
            "longest_refusal": result["longest_refusal"],
            "queue_peak": max(result["queue_peak"]),
            "pool_peak": result["pool_peak"],
            "port_holds": result["port_holds"],
            "events_per_cycle": result["events"] / (beats + result["refused_window"]),
        }
    outcome["needed"] = {}
    for family in families:
        size, unlimited = needed_pool(rows, tags, family, core_path, changes)
        outcome["needed"][family] = {
            "size": size,
            "unlimited_refused": unlimited["refused_window"],
            "unlimited_pool_peak": unlimited["pool_peak"],
            "unlimited_demand": unlimited["pool_demand"],
            "unlimited_port_holds": unlimited["port_holds"],
        }
    return outcome


def traffic_jobs(arguments):
    jobs = []
    for interval in arguments.intervals_256:
        for seed in list(range(1, arguments.sets_256 + 1)) + arguments.extra_256:
            jobs.append(("256", seed, interval, 0.0))
    for interval in arguments.intervals_full:
        for seed in list(range(1, arguments.sets_full + 1)) + arguments.extra_full:
            jobs.append(("full", seed, interval, 0.0))
    for interval in arguments.intervals_repeat:
        for seed in range(1, arguments.sets_repeat + 1):
            jobs.append(("256", seed, interval, arguments.repeat))
    return jobs


def pooled(arguments):
    names, families = arguments.organisation, arguments.search
    for name in names:
        organisation(name, arguments.set)
    for family in families:
        organisation(pool_name(family, 0), arguments.set)
    jobs = [(kind, seed, arguments.beats, interval, names, families, arguments.core, repeat, arguments.set)
            for kind, seed, interval, repeat in traffic_jobs(arguments)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        outcomes = pool.map(pooled_job, jobs, chunksize=2)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps({"organisations": names, "searched": families, "settings": arguments.set,
                                               "runs": outcomes}))
    pool_report(outcomes, names, families)
    return 0


def size_text(size):
    return "none" if size is None else str(size)


def group_table(title, groups, order, columns, cell):
    print(title)
    print("%-26s %7s %8s %5s  %s" % ("key sets", "beats", "interval", "sets",
                                     "  ".join("%-18s" % column for column in columns)))
    for key in order:
        cells = "  ".join("%-18s" % cell(groups[key], column) for column in columns)
        print("%-26s %7d %8d %5d  %s" % (key + (len(groups[key]), cells)))
    print()


def pool_report(outcomes, names, families):
    groups = {}
    for outcome in outcomes:
        label = "%s keys%s" % (outcome["kind"], ", repeat %.2f" % outcome["repeat"] if outcome["repeat"] else "")
        groups.setdefault((label, outcome["beats"], outcome["interval"]), []).append(outcome)
    order = sorted(groups, key=lambda group: (group[0], group[1], -group[2]))
    if names:
        def refusing(group, name):
            refused = [outcome[name]["refused"] for outcome in group]
            return "%d, %d" % (sum(1 for value in refused if value), sum(refused))

        group_table("sets refusing and refused cycles", groups, order, names, refusing)
        print("%-26s %7s %8s %-16s %11s %11s %9s %9s %11s" % (
            "key sets", "beats", "interval", "organisation", "worst close", "longest run", "pool peak",
            "slice peak", "port holds"))
        for key in order:
            for name in names:
                group = groups[key]
                print("%-26s %7d %8d %-16s %11d %11d %9d %9d %11d" % (
                    key + (name, max(outcome[name]["worst_close"] for outcome in group),
                           max(outcome[name]["longest_refusal"] for outcome in group),
                           max(outcome[name]["pool_peak"] for outcome in group),
                           max(outcome[name]["queue_peak"] for outcome in group),
                           sum(outcome[name]["port_holds"] for outcome in group))))
        print()
    if families:
        def needed(group, family):
            sizes = [outcome["needed"][family]["size"] for outcome in group]
            if any(size is None for size in sizes):
                return "%d sets none" % sum(1 for size in sizes if size is None)
            return "/".join(map(str, percentiles(sizes)))

        group_table("smallest pool S without a refused cycle, p50/p90/p99/max over the sets", groups, order,
                    families, needed)
        print("smallest pool that covers every run")
        for family in families:
            sizes = [(outcome["needed"][family]["size"], outcome) for outcome in outcomes]
            missing = [outcome for size, outcome in sizes if size is None]
            if missing:
                print("%-18s none: %d runs refuse with an unlimited pool" % (family, len(missing)))
                continue
            size, worst = max(sizes, key=lambda pair: pair[0])
            print("%-18s S = %d (%s keys, seed %d, interval %d, %d beats)" % (
                family, size, worst["kind"], worst["seed"], worst["interval"], worst["beats"]))


def traffic_options(parser):
    parser.add_argument("--out", required=True)
    parser.add_argument("--sets-256", type=int, default=1000)
    parser.add_argument("--extra-256", type=int, nargs="*", default=[], help="further seeds of 256-key sets")
    parser.add_argument("--sets-full", type=int, default=200)
    parser.add_argument("--sets-repeat", type=int, default=0)
    parser.add_argument("--repeat", type=float, default=0.25)
    parser.add_argument("--beats", type=int, default=32768)
    parser.add_argument("--intervals-256", type=int, nargs="*", default=[4096])
    parser.add_argument("--intervals-full", type=int, nargs="*", default=[4096])
    parser.add_argument("--intervals-repeat", type=int, nargs="*", default=[4096])
    parser.add_argument("--jobs", type=int, default=3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--core", default=str(ROOT / "build" / "queue_model" / "queue_core.so"))
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("calibrate", help="compare the refused cycles of the long workload with the RTL")
    check.add_argument("--case", required=True, help="folder holding release_1_0_long_stimulus.hex")
    check.add_argument("--organisation", default="banked:4")
    check.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                       help="change a setting of the model, for the bad inputs")

    bench = commands.add_parser("cases", help="run the engine bench's case files and compare them with the RTL")
    bench.add_argument("--case", required=True, help="folder holding the stimulus files")
    bench.add_argument("--organisation", default="shared:32")
    bench.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    bench.add_argument("cases", nargs="+", choices=sorted(RTL_LONG))

    size = commands.add_parser("sizing", help="backlog and refused cycles over many key sets")
    traffic_options(size)
    size.add_argument("--organisation", nargs="*", default=["banked:4", "shared:16"])

    same = commands.add_parser("pool-check", help="pools of one slice against shared queues on the bench's cases")
    same.add_argument("--case", required=True, help="folder holding the stimulus files")
    same.add_argument("--depths", type=int, nargs="+", default=[16, 24, 32])
    same.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                      help="change a setting of the pooled runs only, for the bad inputs")

    pools = commands.add_parser("pool", help="refused cycles and the smallest pool over many key sets")
    traffic_options(pools)
    pools.add_argument("--extra-full", type=int, nargs="*", default=[], help="further seeds of 1,024-key sets")
    pools.add_argument("--organisation", nargs="*", default=[], help="pooled organisations to run as given")
    pools.add_argument("--search", nargs="*", default=[], metavar="FAMILY",
                       help="'ideal:P:G' or 'fifo:P:G[:M]', whose smallest pool is searched for every run")
    pools.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                       help="change a setting of every pooled run")

    arguments = parser.parse_args()
    if not Path(arguments.core).exists():
        print("no model core at %s; build it with make queue-model-core" % arguments.core)
        return 1
    return {"calibrate": calibrate, "cases": long_cases, "sizing": sizing, "pool": pooled,
            "pool-check": pool_check}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
