#!/usr/bin/env python3
"""Judge clock insertion and skew from the arrivals that scripts/checks/clock_insertion.tcl writes.

Each level's arrivals count from its own clk pin. With a slice and a top, every slice sink is
reached through a slice clock pin of the top, so its insertion is the arrival at that pin plus the
slice's own. With a flat run the arrivals already count from the top's clk port.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stages import CheckError  # noqa: E402

TREE_STAGES = ("4_cts", "5_1_grt", "5_route", "5_2_eco", "6_final")


def read_sinks(path, corner):
    path = Path(path)
    if not path.is_file():
        raise CheckError("%s is missing" % path)
    header = None
    sinks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            header = line[1:].strip()
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != corner or fields[1] not in ("flop", "sram", "block"):
            raise CheckError("%s:%d: unreadable line: %s" % (path, number, line))
        try:
            early, late = float(fields[4]), float(fields[5])
        except ValueError:
            raise CheckError("%s:%d: unreadable arrival: %s" % (path, number, line))
        sinks.append((fields[1], fields[2], early, late))
    if header is None:
        raise CheckError("%s has no header line" % path)
    if not sinks:
        raise CheckError("%s lists no clock sink" % path)
    return header, sinks


def spread(sinks):
    latest = max(sinks, key=lambda sink: sink[3])
    earliest = min(sinks, key=lambda sink: sink[3])
    return earliest, latest


def describe(kinds):
    return ", ".join("%d %s pins" % (count, kind) for kind, count in sorted(kinds.items()))


def count(sinks):
    kinds = {}
    for sink in sinks:
        kinds[sink[0]] = kinds.get(sink[0], 0) + 1
    return kinds


def judge(label, corner, low, high, insertion_limit, skew_limit):
    skew = high[1] - low[1]
    ok_insertion = high[1] <= insertion_limit
    ok_skew = skew <= skew_limit
    print("%-5s %-6s %s insertion %.1f ps at %s (limit %.0f)"
          % ("pass" if ok_insertion else "MISS", corner, label, high[1], high[0], insertion_limit))
    print("%-5s %-6s %s skew %.1f ps, earliest %.1f ps at %s (limit %.0f)"
          % ("pass" if ok_skew else "MISS", corner, label, skew, low[1], low[0], skew_limit))
    return ok_insertion and ok_skew


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--slice", help="slice arrivals, with {corner} in the name")
    parser.add_argument("--slice-stage")
    parser.add_argument("--top", help="top arrivals, with {corner} in the name")
    parser.add_argument("--top-stage")
    parser.add_argument("--flat", help="arrivals of a flat run, with {corner} in the name")
    parser.add_argument("--insertion", type=float, default=595.0)
    parser.add_argument("--skew", type=float, default=100.0)
    args = parser.parse_args()

    ok = True
    try:
        if not (args.flat or args.slice):
            raise CheckError("no arrivals given")
        for corner in args.corners if args.flat else []:
            header, sinks = read_sinks(args.flat.format(corner=corner), corner)
            print("flat: %s; %s" % (header, describe(count(sinks))))
            low, high = spread(sinks)
            ok &= judge("engine", corner, (low[1], low[3]), (high[1], high[3]), args.insertion, args.skew)

        slices = {}
        for corner in [] if args.flat else args.corners:
            header, slice_sinks = read_sinks(args.slice.format(corner=corner), corner)
            kinds = count(slice_sinks)
            print("slice: %s (stage %s); %s" % (header, args.slice_stage, describe(kinds)))
            if "sram" not in kinds or "flop" not in kinds:
                raise CheckError("the slice arrivals lack flops or SRAM pins")
            if args.slice_stage not in TREE_STAGES:
                raise CheckError("the slice at stage %s has no clock tree" % args.slice_stage)
            slice_low, slice_high = spread(slice_sinks)
            ok &= judge("slice from its clk pin", corner, (slice_low[1], slice_low[3]),
                        (slice_high[1], slice_high[3]), args.insertion, args.skew)
            slices[corner] = (slice_low, slice_high)

        for corner in args.corners if args.top and not args.flat else []:
            slice_low, slice_high = slices[corner]
            header, top_sinks = read_sinks(args.top.format(corner=corner), corner)
            kinds = count(top_sinks)
            print("top: %s (stage %s); %s" % (header, args.top_stage, describe(kinds)))
            if "block" not in kinds:
                raise CheckError("the top arrivals hold no slice clock pin")
            blocks = [sink for sink in top_sinks if sink[0] == "block"]
            flops = [sink for sink in top_sinks if sink[0] != "block"]
            pin_low, pin_high = spread(blocks)
            print("info  %-6s top clk port to the slice clock pins: %.1f to %.1f ps"
                  % (corner, pin_low[3], pin_high[3]))
            if args.top_stage not in TREE_STAGES:
                flop_low, flop_high = spread(flops)
                print("info  %-6s top clk port to the top's own flops: %.1f to %.1f ps on an unbuffered net"
                      % (corner, flop_low[3], flop_high[3]))
                raise CheckError("the top at stage %s has no clock tree, so no insertion through it is measured"
                                 % args.top_stage)
            reach = [(sink[1], sink[3]) for sink in flops]
            for sink in blocks:
                reach.append((sink[1] + " + " + slice_high[1], sink[3] + slice_high[3]))
                reach.append((sink[1] + " + " + slice_low[1], sink[3] + slice_low[3]))
            low = min(reach, key=lambda item: item[1])
            high = max(reach, key=lambda item: item[1])
            ok &= judge("engine through the top", corner, low, high, args.insertion, args.skew)
    except (CheckError, OSError) as error:
        print("FAIL  clock_tree: %s" % error)
        return 1

    print("clock_tree: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
