# Stream a routed DEF to GDS with KLayout. The DEF is read through the platform's technology, whose
# LEF/DEF layer map sets the GDS layers, and the library cells' own layouts then replace their LEF
# views, so that every cell stays an instance of the library's layout.
# klayout -zz -rd def_file=D -rd out=G -rd tech=T.lyt -rd lefs="..." -rd layouts="..." -rd allow_empty=RE -r stream_gds.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

masters = set()
for path in lefs.split():
    with open(path) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# library cells lose their LEF views; via cells of the DEF keep their shapes
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in layouts.split():
    layout.read(path)

empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.name in masters and cell.is_empty() and cell.parent_cells() > 0
)
allowed = re.compile(allow_empty)
unexpected = [name for name in empty if not allowed.fullmatch(name)]
if unexpected:
    print(f"gds: {len(unexpected)} placed cells have no layout, such as {unexpected[:5]}")
    sys.exit(1)
print(f"gds: placed cells left without layout: {empty}")

layout.write(out)
print(f"gds: wrote {out}, top cell {top.name}")
