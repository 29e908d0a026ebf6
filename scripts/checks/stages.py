"""Pick the newest stage of a level's build that is not older than its synthesis."""

import argparse
import os
import sys
from pathlib import Path

# stage order of both flows, last first
STAGES = ["6_final", "5_route", "5_1_grt", "4_cts", "3_place", "2_floorplan", "1_synth"]


class CheckError(Exception):
    pass


def newest(build, suffixes, first="1_synth", last="6_final"):
    """The file of the latest stage between first and last that exists with one of the suffixes.

    A later stage's file that is older than the synthesized netlist is left from an earlier build
    and is skipped.
    """
    build = Path(build)
    synth = build / "1_synth.v"
    if not synth.exists():
        raise CheckError("%s is missing, so no stage of %s can be trusted" % (synth, build))
    floor = synth.stat().st_mtime
    stages = STAGES[STAGES.index(last):STAGES.index(first) + 1]
    skipped = []
    for stage in stages:
        for suffix in suffixes:
            path = build / (stage + suffix)
            if not path.exists():
                continue
            if stage != "1_synth" and path.stat().st_mtime < floor:
                skipped.append(str(path))
                continue
            return stage, path, skipped
    raise CheckError("no file of %s with suffix %s from %s to %s"
                     % (build, " or ".join(suffixes), first, last))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build")
    parser.add_argument("suffixes", nargs="+", help="such as .odb, .def or .v")
    parser.add_argument("--first", default="1_synth", choices=STAGES)
    args = parser.parse_args()
    try:
        stage, path, skipped = newest(args.build, args.suffixes, first=args.first)
    except CheckError as error:
        print("stages: " + str(error), file=sys.stderr)
        return 1
    for name in skipped:
        print("stages: skipped %s, older than the synthesized netlist" % name, file=sys.stderr)
    print(os.path.relpath(path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
