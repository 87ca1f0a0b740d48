#!/usr/bin/env python3
# ============================================================================
# tile_offsets_table.py : RST table of the tile clock pin offsets
# ============================================================================
"""Print the tile clock pin offsets of several offset logs as one RST table.

Usage: tile_offsets_table.py LABEL=LOG [LABEL=LOG ...]

Each LOG is a log of the offset report of the top's flow
(``5_5_offsets_<stage>_<corner>.log``, written by ``make top-clock-offsets``)
or of the trim stage (``5_4_clock_trim.log``, with ``LOG:STEM`` choosing
the report, such as ``5_4_clock_trim.log:after trim slow``). The table has
one row per tile and one column per log, in ps from the pin's target, and
a last row with the spread. A log without all 16 tiles, or with two
figures for one tile, stops the script with exit status 1.
"""

import re
import sys

LINE = re.compile(r"\[INFO FLW-0936\] (.+?) g_tile\\?\[(\d+)\\?\]\.u_tile/clk at "
                  r"([-+0-9.]+) ps, ([-+0-9.]+) ps from its target\.")
TILES = 16


def read(spec):
    path, _, stem = spec.partition(":")
    offsets = {}
    with open(path) as log:
        for text in log:
            match = LINE.search(text)
            if not match or (stem and match.group(1) != stem):
                continue
            tile = int(match.group(2))
            if tile in offsets:
                sys.exit(f"tile_offsets_table.py: two figures for tile {tile} in {spec}")
            offsets[tile] = float(match.group(4))
    missing = sorted(set(range(TILES)) - set(offsets))
    if missing:
        sys.exit(f"tile_offsets_table.py: no figure for tiles {missing} in {spec}")
    return offsets


def main(argv):
    if not argv:
        sys.exit(__doc__)
    columns = []
    for argument in argv:
        label, sep, spec = argument.partition("=")
        if not sep:
            sys.exit(f"tile_offsets_table.py: expected LABEL=LOG, got {argument}")
        columns.append((label, read(spec)))
    width = max(12, *(len(label) for label, _ in columns))
    rule = "  ".join(["=" * 6] + ["=" * width] * len(columns))
    print(rule)
    print("  ".join(["tile".ljust(6)] + [label.ljust(width) for label, _ in columns]).rstrip())
    print(rule)
    for tile in range(TILES):
        cells = [f"{values[tile]:+.1f}".ljust(width) for _, values in columns]
        print("  ".join([str(tile).ljust(6)] + cells).rstrip())
    spreads = [f"{min(v.values()):+.1f}..{max(v.values()):+.1f}".ljust(width) for _, v in columns]
    print("  ".join(["range".ljust(6)] + spreads).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
