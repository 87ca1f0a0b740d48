# ============================================================================
# slvt_share.py : SLVT share of the cells, by level and in all
# ============================================================================
# Run with openroad -python. Fill, decap (both CORE_SPACER in ASAP7) and tap
# cells are left out, and so are the tiles and SRAMs at the top. The whole
# design counts the top's own cells and each tile instance's cells.

import argparse
import os
import re
import sys

import odb

SHARE_LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP")


class CountError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's database")
    parser.add_argument("--top", required=True, help="the top's database")
    parser.add_argument("--limit", type=float, default=SHARE_LIMIT_PCT, help="percent")
    parser.add_argument("--tiles", type=int, default=16, help="tile instances the top must hold")
    return parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        raise CountError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        raise CountError(f"{path} holds no design")
    return database.getChip().getBlock()


def count(block, path):
    flavours = {"L": 0, "R": 0, "SL": 0}
    tiles = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            tiles += master.getName() == "cfr_tile"
            continue
        if master.getType() in LEFT_OUT:
            continue
        found = FLAVOUR.search(master.getName())
        if found is None:
            raise CountError(f"{path}: cell {inst.getName()} of {master.getName()} has no threshold flavour")
        flavours[found.group(1)] += 1
    if not sum(flavours.values()):
        raise CountError(f"{path} has no standard cell")
    return flavours, tiles


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


def main():
    options = arguments()
    failures = []
    try:
        tile, _ = count(load(options.tile), options.tile)
        top, tiles = count(load(options.top), options.top)
    except CountError as error:
        print(f"SLVT CHECK FAIL: {error}")
        return 1
    if tiles != options.tiles:
        failures.append(f"the top holds {tiles} tiles, wanted {options.tiles}")
    whole = {flavour: top[flavour] + tiles * tile[flavour] for flavour in top}

    print(f"{'level':14} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT %':>7}")
    for label, flavours in (("tile", tile), ("top", top), (f"top + {tiles} tiles", whole)):
        print(f"{label:14} {flavours['L']:8d} {flavours['R']:8d} {flavours['SL']:8d} "
              f"{sum(flavours.values()):8d} {share(flavours):7.2f}")
        if share(flavours) > options.limit:
            failures.append(f"{label}: SLVT is {share(flavours):.2f}% of the cells, limit {options.limit:g}%")
    print("Fill, decap and tap cells are left out.")

    for failure in failures:
        print(f"SLVT CHECK FAIL: {failure}")
    if failures:
        return 1
    print("SLVT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
