"""Compare the top cell of two GDS files: its own shapes on every layer and its placements of
other cells, without descending into them. Exits 1 on any difference or on a file that can't be
read."""

import argparse
import sys

import klayout.db as db


def top_cell(path, name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"MISS  {path}: no cell {name}")
    return layout, cell


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return shapes


def placements(layout, cell):
    return sorted(
        (layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())
        for instance in cell.each_inst()
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    base_layout, base_top = top_cell(args.base, args.top)
    changed_layout, changed_top = top_cell(args.changed, args.top)
    misses = []

    base_shapes = own_shapes(base_layout, base_top)
    changed_shapes = own_shapes(changed_layout, changed_top)
    for layer in sorted(set(base_shapes) | set(changed_shapes)):
        base_region = base_shapes.get(layer, db.Region())
        changed_region = changed_shapes.get(layer, db.Region())
        difference = base_region ^ changed_region
        if not difference.is_empty():
            misses.append(f"layer {layer[0]}/{layer[1]}: {difference.count()} differing polygons")

    base_placements = placements(base_layout, base_top)
    changed_placements = placements(changed_layout, changed_top)
    if base_placements != changed_placements:
        differing = set(base_placements) ^ set(changed_placements)
        misses.append(f"{len(differing)} placements differ, such as {sorted(differing)[0]}")

    for miss in misses:
        print(f"MISS  {miss}")
    layers = len(set(base_shapes) | set(changed_shapes))
    print(f"compared {layers} layers of the top cell's own shapes and {len(base_placements)} placements")
    if misses:
        print("TOP LAYOUT DIFFERS")
        return 1
    print("TOP LAYOUT SAME")
    return 0


if __name__ == "__main__":
    sys.exit(main())
