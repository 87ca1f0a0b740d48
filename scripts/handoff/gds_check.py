#!/usr/bin/env python3
# ============================================================================
# gds_check.py : the tile's layout inside the top's merged GDS
# ============================================================================
# Run with the Python that holds the klayout module ($PYTHON_EXE).

import argparse
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tile-cell", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-cell", required=True)
    return parser.parse_args()


def read(path, cell):
    layout = db.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        raise SystemExit(f"GDS CHECK FAIL: {path} has the top cells {tops}, wanted {cell}")
    return layout


def main():
    options = arguments()
    tile = read(options.tile, options.tile_cell)
    top = read(options.top, options.top_cell)
    merged = top.cell(options.tile_cell)
    if merged is None or merged.is_empty():
        print(f"GDS CHECK FAIL: {options.top} holds no layout of {options.tile_cell}")
        return 1
    placed = sum(instance.size() if instance.is_regular_array() else 1
                 for instance in top.cell(options.top_cell).each_inst()
                 if instance.cell.name == options.tile_cell)
    print(f"{options.top_cell} places {options.tile_cell} {placed} times")

    # Every layer of the tile, flattened, against the copy in the top
    failures = 0
    layers = {(info.layer, info.datatype) for layout in (tile, top) for info in layout.layer_infos()}
    for number, datatype in sorted(layers):
        regions = []
        for layout, cell in ((tile, tile.cell(options.tile_cell)), (top, merged)):
            index = layout.find_layer(number, datatype)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            print(f"GDS CHECK FAIL: layer {number}/{datatype} differs in {difference.count()} polygons")
            failures += 1
    for name in sorted(cell.name for cell in top.each_cell() if cell.is_empty() and cell.name != options.top_cell):
        print(f"abstract cell {name}")
    if failures:
        return 1
    print(f"GDS CHECK PASS: {options.tile_cell} in {options.top} equals {options.tile} on {len(layers)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
