#!/usr/bin/env python3
"""Share of SLVT cells in the slice, in the top's own cells and over the whole engine."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stages import STAGES, CheckError  # noqa: E402

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "logic", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\(|$)")


def read_masters(path):
    """Instance count of every master in a DEF's COMPONENTS or a flat Verilog netlist."""
    path = Path(path)
    if not path.is_file():
        raise CheckError("%s is missing" % path)
    masters = Counter()
    if path.suffix == ".def":
        declared = None
        inside = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                    break
                elif inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    if len(fields) < 3:
                        raise CheckError("%s: unreadable component line: %s" % (path, line.strip()))
                    masters[fields[2]] += 1
        if declared is None or inside:
            raise CheckError("%s has no complete COMPONENTS section" % path)
        if sum(masters.values()) != declared:
            raise CheckError("%s declares %d components and lists %d"
                             % (path, declared, sum(masters.values())))
    else:
        modules = 0
        with open(path) as handle:
            for line in handle:
                if line.startswith("module "):
                    modules += 1
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in VERILOG_WORDS:
                    masters[match.group(1)] += 1
        if modules == 0:
            raise CheckError("%s holds no module" % path)
    return masters


def tally(masters):
    flavours = Counter()
    physical = 0
    other = Counter()
    for master, count in masters.items():
        match = KIT_CELL.search(master)
        if match is None:
            other[master] += count
        elif PHYSICAL.match(master):
            physical += count
        elif match.group(1) in FLAVOURS:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            raise CheckError("cell %s has no known threshold flavour" % master)
    return flavours, physical, other


def line(name, flavours, limit):
    total = sum(flavours.values())
    if total == 0:
        raise CheckError("%s: no standard cell found" % name)
    share = 100.0 * flavours["SLVT"] / total
    verdict = "pass" if share <= limit else "MISS"
    parts = ["%s %d (%.1f%%)" % (vt, flavours[vt], 100.0 * flavours[vt] / total)
             for vt in ("LVT", "RVT", "SLVT")]
    print("%-5s %-8s %7d cells  %s  limit %.0f%%" % (verdict, name, total, ", ".join(parts), limit))
    return share <= limit


def stage_of(path):
    stage = Path(path).name.split(".")[0]
    return stage if stage in STAGES else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="slice netlist (.v) or DEF")
    parser.add_argument("--top", help="top netlist (.v) or DEF, with the slices as instances")
    parser.add_argument("--slice-master", default="swag_slice")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        ok = True
        slice_masters = read_masters(args.slice)
        slice_cells, physical, other = tally(slice_masters)
        print("slice: %s (stage %s), %d tap and fill cells left out, %d other instances (%s)"
              % (os.path.relpath(args.slice), stage_of(args.slice), physical, sum(other.values()),
                 ", ".join(sorted(other)) or "none"))
        ok &= line("slice", slice_cells, args.limit)

        if args.top:
            top_masters = read_masters(args.top)
            top_cells, physical, other = tally(top_masters)
            copies = other.pop(args.slice_master, 0)
            print("top: %s (stage %s), %d tap and fill cells left out, %d slice instances, %d other (%s)"
                  % (os.path.relpath(args.top), stage_of(args.top), physical, copies,
                     sum(other.values()), ", ".join(sorted(other)) or "none"))
            if copies == 0:
                raise CheckError("%s holds no instance of %s" % (args.top, args.slice_master))
            ok &= line("top", top_cells, args.limit)
            engine = Counter(top_cells)
            for vt, count in slice_cells.items():
                engine[vt] += copies * count
            ok &= line("engine", engine, args.limit)
    except (CheckError, OSError, ValueError) as error:
        print("FAIL  vt_share: %s" % error)
        return 1

    print("vt_share: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
