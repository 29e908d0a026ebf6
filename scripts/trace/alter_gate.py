#!/usr/bin/env python3
"""Write a copy of a netlist with the cell of one instance replaced by another of the same pins."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)(\S+)(\s+)(%s)(\s*\()" % re.escape(args.instance), re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        print("alter_gate: %d instances named %s in %s" % (len(found), args.instance, args.netlist), file=sys.stderr)
        return 1
    old_cell = found[0][1]
    text = pattern.sub(lambda match: match.group(1) + args.cell + match.group(3) + match.group(4) + match.group(5), text)
    with open(args.out, "w") as out:
        out.write(text)
    print("altered %s from %s to %s" % (args.instance, old_cell, args.cell))
    return 0


if __name__ == "__main__":
    sys.exit(main())
