#!/usr/bin/env python3
"""Compare two port traces cycle by cycle and stop at the first difference."""

import argparse
import fnmatch
import sys

from trace_file import TraceError, handshakes, read_trace


def first_difference(first, second, name, cycles):
    """The first cycle below cycles where the port's two values differ, with both values."""
    changes = sorted({cycle for cycle, _ in first.changes[name]} | {cycle for cycle, _ in second.changes[name]})
    values = [None, None]
    positions = [0, 0]
    for cycle in changes:
        if cycle >= cycles:
            break
        for side, trace in enumerate((first, second)):
            series = trace.changes[name]
            while positions[side] < len(series) and series[positions[side]][0] <= cycle:
                values[side] = series[positions[side]][1]
                positions[side] += 1
        if values[0] != values[1]:
            return cycle, values[0], values[1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="ports left out of the comparison, as a shell pattern")
    args = parser.parse_args()

    try:
        first = read_trace(args.first)
        second = read_trace(args.second)
    except TraceError as error:
        print("TRACE ERROR %s" % error)
        return 2

    def skipped(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.skip)

    for pattern in args.skip:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in first.order + second.order):
            print("TRACE ERROR --skip %s matches no port" % pattern)
            return 2

    names = [name for name in first.order if not skipped(name)]
    for name in second.order:
        if not skipped(name) and name not in first.widths:
            print("TRACE DIFF port %s is only in %s" % (name, args.second))
            return 1
    for name in names:
        if name not in second.widths:
            print("TRACE DIFF port %s is only in %s" % (name, args.first))
            return 1
        if first.widths[name] != second.widths[name]:
            print("TRACE DIFF port %s has %d bits in %s and %d in %s" % (
                name, first.widths[name], args.first, second.widths[name], args.second))
            return 1
    if not names:
        print("TRACE ERROR no port left to compare")
        return 2

    # the earliest difference of any port, ties in the first trace's port order
    cycles = min(first.cycles, second.cycles)
    found = None
    for name in names:
        difference = first_difference(first, second, name, cycles)
        if difference and (found is None or difference[0] < found[0]):
            found = (difference[0], name, difference[1], difference[2])
    if found:
        cycle, name, value_first, value_second = found
        print("TRACE DIFF cycle %d port %s: %s in %s, %s in %s" % (
            cycle, name, value_first or "-", args.first, value_second or "-", args.second))
        return 1
    if first.cycles != second.cycles:
        print("TRACE DIFF cycle %d: %s ends after %d cycles and %s after %d" % (
            cycles, args.first, first.cycles, args.second, second.cycles))
        return 1

    total = 0
    counts = []
    for stem, (valid, ready) in sorted(handshakes(set(names)).items()):
        count = sum(1 for valid_value, ready_value in zip(first.series(valid), first.series(ready))
                    if valid_value == "1" and ready_value == "1")
        counts.append((stem, count))
        total += count
    # a valid with no ready beside it (a slice's commands) counts its cycles instead
    paired = {port for pair in handshakes(set(names)).values() for port in pair}
    strobes = []
    for name in names:
        if name.endswith("valid") and name not in paired and first.widths[name] == 1:
            strobes.append((name, sum(1 for value in first.series(name) if value == "1")))
    bits = sum(first.widths[name] for name in names)
    left_out = [name for name in first.order if skipped(name)]
    for stem, count in counts:
        print("transfers  %-40s %8d" % (stem, count))
    for name, count in strobes:
        print("valid      %-40s %8d" % (name, count))
    if left_out:
        print("not compared: %d ports (%s)" % (len(left_out), ", ".join(args.skip)))
    print("TRACE MATCH %d cycles, %d ports of %d bits, %d transfers on %d handshakes compared" % (
        first.cycles, len(names), bits, total, len(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
