"""Pick the newest current stage of a level's build."""

import argparse
import os
import sys
from pathlib import Path

# stage order of both flows, last first
STAGES = ["6_final", "5_2_eco", "5_route", "5_1_grt", "4_cts", "3_place", "2_floorplan", "1_synth"]


class CheckError(Exception):
    pass


def newest(build, suffixes, first="1_synth", last="6_final"):
    """The file of the latest current stage between first and last with one of the suffixes.

    Stages are current while each database is not older than the one before it, so a rerun in
    progress leaves the later stages of the last run out. A database that is older counts as well
    when it is not older than its own stage's stamp, since make touches a stamp only when the
    content of the stage's inputs changes: a stage before it that ran again and wrote the same
    database leaves it current. A stage's other files (DEF, chains, parasitics) count when they are
    not older than the previous stage's database, or than their own stamp in that case.
    """
    build = Path(build)
    order = list(reversed(STAGES))
    databases = [(stage, build / (stage + ".odb")) for stage in order[1:]]
    current = ["1_synth"]
    floor = {"1_synth": 0.0}
    previous = None
    for stage, database in databases:
        if not database.exists():
            continue
        written = database.stat().st_mtime
        inputs = build / (stage + ".stamp")
        if previous is not None and written < previous:
            if not inputs.exists() or inputs.stat().st_mtime > written:
                break
            floor[stage] = inputs.stat().st_mtime
        else:
            floor[stage] = previous if previous is not None else 0.0
        current.append(stage)
        previous = written
    skipped = [str(build / (stage + ".odb")) for stage, _ in databases
               if stage not in current and (build / (stage + ".odb")).exists()]
    allowed = order[order.index(first):order.index(last) + 1]
    for stage in reversed(current):
        if stage not in allowed:
            continue
        for suffix in suffixes:
            path = build / (stage + suffix)
            if path.exists() and path.stat().st_mtime >= floor[stage]:
                return stage, path, skipped
    raise CheckError("no current file of %s with suffix %s from %s to %s"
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
        print("stages: skipped %s, older than the stage before it" % name, file=sys.stderr)
    print(os.path.relpath(path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
