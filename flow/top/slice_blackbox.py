#!/usr/bin/env python3
"""Prints the port header of a module as an empty black box, for synthesis of the level above it."""

import re
import sys
from pathlib import Path

source, module = sys.argv[1], sys.argv[2]
text = re.sub(r"//[^\n]*", "", Path(source).read_text())
match = re.search(rf"\bmodule\s+{module}\b.*?\);", text, re.S)
if not match:
    sys.exit(f"slice_blackbox: no header of {module} in {source}")
print(f"// black box of {module}, written by flow/top/slice_blackbox.py from {source}")
print("(* blackbox *)")
print(match.group(0))
print("endmodule")
