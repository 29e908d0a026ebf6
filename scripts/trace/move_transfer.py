#!/usr/bin/env python3
"""Write a copy of a port trace with one transfer of a handshake taken one cycle later."""

import argparse
import sys

from trace_file import TraceError, handshakes, read_trace, write_trace


def changes_of(values):
    changes = []
    for cycle, value in enumerate(values):
        if value is not None and (not changes or changes[-1][1] != value):
            changes.append((cycle, value))
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("out")
    parser.add_argument("--handshake", required=True, help="stem of the valid and ready ports, such as dut.m_axis_emit")
    parser.add_argument("--index", type=int, default=0,
                        help="the first transfer from this one on that is followed by an idle cycle with ready high")
    args = parser.parse_args()

    try:
        trace = read_trace(args.trace)
    except TraceError as error:
        print("move_transfer: %s" % error, file=sys.stderr)
        return 1
    pairs = handshakes(set(trace.order))
    if args.handshake not in pairs:
        print("move_transfer: no handshake %s in %s" % (args.handshake, args.trace), file=sys.stderr)
        return 1
    valid_name, ready_name = pairs[args.handshake]
    valid = trace.series(valid_name)
    ready = trace.series(ready_name)

    # the transfer moves into the next cycle, which must be idle with ready high, and its data go with it
    count = 0
    for cycle in range(trace.cycles - 1):
        if valid[cycle] == "1" and ready[cycle] == "1":
            if count >= args.index and valid[cycle + 1] == "0" and ready[cycle + 1] == "1":
                break
            count += 1
    else:
        print("move_transfer: no transfer of %s to move from index %d on" % (args.handshake, args.index),
              file=sys.stderr)
        return 1
    data = [name for name in trace.order
            if name.startswith(args.handshake + "_") and name not in (valid_name, ready_name)]
    valid[cycle], valid[cycle + 1] = "0", "1"
    trace.changes[valid_name] = changes_of(valid)
    for name in data:
        values = trace.series(name)
        values[cycle + 1] = values[cycle]
        trace.changes[name] = changes_of(values)
    write_trace(trace, args.out)
    print("moved transfer %d of %s from cycle %d to cycle %d, with %s" % (
        count, args.handshake, cycle, cycle + 1, ", ".join(data) or "no data port"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
