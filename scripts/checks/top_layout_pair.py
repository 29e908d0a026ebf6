"""Write two small layouts for the top-layout comparison's failing case: a top cell named swag
with one box, and the same with the box one grid step taller."""

import sys

import klayout.db as db

for name, height in (("same", 100), ("moved", 101)):
    layout = db.Layout()
    top = layout.create_cell("swag")
    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 100, height))
    layout.write(f"{sys.argv[1]}/{name}.gds")
