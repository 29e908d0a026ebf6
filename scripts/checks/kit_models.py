#!/usr/bin/env python3
"""Write the kit's RVT cell models once for each threshold flavour, for gate-level simulation.

The kit ships simulation models of its RVT cells only. The LVT and SLVT cells behave alike, so
each module is written again under the other flavours' names. Primitives are written once.
"""

import argparse
import re
import sys
from pathlib import Path

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b[^\n]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    primitives = {}
    for path in args.models:
        text = Path(path).read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, match.group(0))
    cells = [name for name in modules if name.endswith("_ASAP7_75t_R")]
    if not cells:
        print("kit_models: no RVT cell model in %s" % " ".join(args.models), file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("// written by scripts/checks/kit_models.py from the kit's RVT models\n")
        out.write("`timescale 1ns / 1ps\n")
        for text in primitives.values():
            out.write(text)
        for name, text in modules.items():
            out.write(text)
            if name in cells:
                for flavour in ("L", "SL"):
                    renamed = name[:-1] + flavour
                    out.write(re.sub(r"\b%s\b" % re.escape(name), renamed, text, count=1))
    print("kit_models: %d cells in three flavours, %d primitives" % (len(cells), len(primitives)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
