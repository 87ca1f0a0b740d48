# ============================================================================
# fanout.py : loads of every loop-path flop
# ============================================================================
# Run with openroad -python. A flop's loads are counted through buffers and
# inverters, as if the buffering were taken out: every buffer or inverter
# on the way passes its own loads on, and counts as none itself. A load is
# then a cell input pin, an input pin of a block (a tile at the top, or an
# SRAM), or an output port of the level, which counts as one load because
# what it drives outside is counted at the level above.

import argparse
import os
import re
import sys

import odb

from loop_table import TableError, read_table, stage_of, stage_order

LOAD_LIMIT = 16

# Requirement 4 of the statement of work names the broadcast phase, frequency
# and freeze registers. The phase and frequency registers are stage T8 of the
# loop table. The freeze register drives bc_freeze of every tile and the top's
# own freeze logic but is no loop stage, so it is counted here, with its
# clones (the replication stage names them after it with _rep and a number).
BROADCAST_ROWS = [
    ("freeze", "top", re.compile(r"u_pwr_monitor\.frozen(_rep\d+)?(\$|$)")),
]

# ASAP7 buffers, delay buffers and inverters, clock inverters included
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", help="the tile's database")
    parser.add_argument("--top", help="the top's database")
    parser.add_argument("--limit", type=int, default=LOAD_LIMIT)
    parser.add_argument("--list", action="store_true", help="list every flop over the limit")
    return parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        raise OSError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise OSError(f"cannot read {path}")
    return database.getChip().getBlock()


def is_buffer(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.isSequential() and BUFFER_MASTER.match(master.getName()) is not None


def loads(net, seen):
    if net is None or net.getName() in seen:
        return 0
    seen.add(net.getName())
    count = sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    count += loads(output.getNet(), seen)
        else:
            count += 1
    return count


def check_level(level, path, rows, options, failures):
    block = load(path)
    counted = []
    for inst in block.getInsts():
        if not inst.getMaster().isSequential() or inst.getMaster().isBlock():
            continue
        # The database escapes the brackets of names that are not buses
        name = inst.getName().replace("\\", "")
        stage = stage_of(name, level, rows) or stage_of(name, level, BROADCAST_ROWS)
        if stage is None:
            continue
        seen = set()
        total = sum(loads(iterm.getNet(), seen) for iterm in inst.getITerms() if iterm.isOutputSignal())
        counted.append((total, stage, name))

    print(f"{level}: {path}")
    if not counted:
        failures.append(f"no loop-path flop of the {level} found in {path}")
        return
    wanted = sorted({stage for stage, row_level, _ in rows if row_level == level}, key=stage_order)
    wanted += [stage for stage, row_level, _ in BROADCAST_ROWS if row_level == level]
    print(f"  {'stage':6} {'flops':>5} {'over':>5} {'most':>5}  flop with the most loads")
    for stage in wanted:
        entries = sorted((entry for entry in counted if entry[1] == stage), key=lambda entry: (-entry[0], entry[2]))
        if not entries:
            failures.append(f"no {level} flop of stage {stage} found in {path}")
            continue
        over = [entry for entry in entries if entry[0] > options.limit]
        print(f"  {stage:6} {len(entries):5d} {len(over):5d} {entries[0][0]:5d}  {entries[0][2]}")
        if over:
            failures.append(f"{level} {stage}: {len(over)} of {len(entries)} flops drive over {options.limit} "
                            f"loads, most {entries[0][0]} ({entries[0][2]})")
        if options.list:
            for total, _, name in over:
                print(f"           {total:5d}  {name}")


def main():
    options = arguments()
    failures = []
    if not options.tile and not options.top:
        print("FANOUT CHECK FAIL: give --tile, --top or both")
        return 1
    try:
        rows = read_table()
        for level, path in (("tile", options.tile), ("top", options.top)):
            if path:
                check_level(level, path, rows, options, failures)
    except (OSError, TableError) as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FANOUT CHECK FAIL: {failure}")
    if failures:
        return 1
    print("FANOUT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
