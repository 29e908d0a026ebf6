# Stream a routed DEF to GDS with KLayout. The DEF is read through the platform's technology,
# whose LEF/DEF layer map sets the GDS layers. Hardened blocks then take their own GDS and the
# library cells the kit's layouts. A block's GDS carries copies of the kit's cells, which are
# emptied again before the kit's layouts are read, so that no cell holds its shapes twice.
# klayout -zz -rd def_file=D -rd out=G -rd tech=T.lyt -rd lefs="..." -rd blocks="..." -rd layouts="..." -rd allow_empty=RE -r stream_gds.py
# (blocks may be empty)
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# a technology's LEF paths count from the DEF's folder, so they are made absolute
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

masters = set()
for path in lefs.split():
    with open(path) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
library = set()
for path in layouts.split():
    cells = pya.Layout()
    cells.read(path)
    library.update(cell.name for cell in cells.each_cell())

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# LEF views out, blocks in, then the kit's cells once
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in blocks.split():
    layout.read(path)
for cell in layout.each_cell():
    if cell.name in library:
        cell.clear()
for path in layouts.split():
    layout.read(path)

empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.is_empty() and cell.parent_cells() > 0 and cell.name not in library
)
allowed = re.compile(allow_empty)
unexpected = [name for name in empty if not allowed.fullmatch(name)]
if unexpected:
    print(f"gds: {len(unexpected)} placed cells have no layout, such as {unexpected[:5]}")
    sys.exit(1)
print(f"gds: placed cells left without layout: {empty}")
blank = [cell.name for cell in layout.each_cell() if cell.name in library and cell.is_empty() and cell.parent_cells() > 0]
if blank:
    print(f"gds: {len(blank)} library cells kept no layout, such as {blank[:5]}")
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out}, top cell {top.name}, {layout.cells()} cells")
