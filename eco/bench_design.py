#!/usr/bin/env python3
"""Write the design description of the ECO bench runs: every run of the ECO description, then
each run of the base description whose case it lacks. The patched bench reads every case from
the copy, where it was written for the ECO revision."""

import argparse
import json
import re
import sys

SOURCE = "build/eco/src"


def case_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    if not match:
        sys.exit("bench_design: run without +test: %s" % plusargs)
    return match.group(1)


def moved(value, source):
    """A path or run of the ECO description with its copy in another build folder."""
    if isinstance(value, str):
        return value.replace(SOURCE, source)
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco", help="design description of the ECO revision")
    parser.add_argument("base", help="design description of the base revision")
    parser.add_argument("--source", default=SOURCE, help="the patched copy")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    with open(args.eco) as handle:
        eco = json.load(handle)
    with open(args.base) as handle:
        base = json.load(handle)

    design = moved(eco, args.source)
    runs = design["bench"]["plusargs"]
    cases = {case_name(run) for run in runs}
    for run in base["bench"]["plusargs"]:
        if case_name(run) not in cases:
            runs.append(run)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    for run in runs:
        print(run)


if __name__ == "__main__":
    main()
