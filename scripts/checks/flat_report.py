#!/usr/bin/env python3
"""Judge the flat engine's setup and hold from the slack files of scripts/checks/flat_timing.tcl."""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^mode (\S+) corner (\S+) from (.+)$")
SLACK = re.compile(r"^(setup|hold) (-?[0-9.]+|INF|-INF) (-?[0-9.]+)$")
UNANNOTATED = re.compile(r"^unannotated (\d+) (\d+)$")
UNLOADED = re.compile(r"^unloaded (\d+)$")


def read(path, mode, corner):
    path = Path(path)
    if not path.is_file():
        raise ValueError("%s is missing" % path)
    lines = path.read_text().splitlines()
    if not lines:
        raise ValueError("%s is empty" % path)
    header = HEADER.match(lines[0])
    if header is None or header.group(1) != mode or header.group(2) != corner:
        raise ValueError("%s: first line is not 'mode %s corner %s from ...'" % (path, mode, corner))
    slacks = {}
    unannotated = None
    unloaded = None
    for line in lines[1:]:
        annotation = UNANNOTATED.match(line)
        if annotation:
            unannotated = int(annotation.group(1)) + int(annotation.group(2))
            continue
        without_loads = UNLOADED.match(line)
        if without_loads:
            unloaded = int(without_loads.group(1))
            continue
        match = SLACK.match(line)
        if match is None:
            raise ValueError("%s: unreadable line: %s" % (path, line))
        if match.group(2) in ("INF", "-INF"):
            raise ValueError("%s: no path timed for %s" % (path, match.group(1)))
        slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(slacks) != {"setup", "hold"}:
        raise ValueError("%s lacks setup or hold" % path)
    if unannotated is None or unloaded is None:
        raise ValueError("%s lacks the counts of drivers without parasitics" % path)
    if unannotated:
        raise ValueError("%s: %d drivers with loads have no or partial parasitics" % (path, unannotated))
    return header.group(3), slacks, unloaded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="holds MODE_CORNER.txt for every mode and corner")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    ok = True
    try:
        for mode in args.modes:
            for corner in args.corners:
                source, slacks, unloaded = read(Path(args.folder) / ("%s_%s.txt" % (mode, corner)), mode, corner)
                print("note  %-6s %-3s %d drivers without loads have no parasitics, as they have no wire" % (mode, corner, unloaded))
                for check in ("setup", "hold"):
                    worst, total = slacks[check]
                    verdict = "pass" if worst >= 0 else "MISS"
                    ok &= worst >= 0
                    print("%-5s %-6s %-3s %-6s worst %9.1f ps  total %11.1f ps" % (verdict, mode, corner, check, worst, total))
        print("flat: read %s" % source)
    except ValueError as error:
        print("FAIL  flat_report: %s" % error)
        return 1
    print("flat_report: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
