# ============================================================================
# build_database.py : small databases for the fanout and SLVT checks
# ============================================================================
# Run with openroad -python, with a JSON description as the only argument:
#   {"path": "tile.odb", "design": "cfr_tile",
#    "flops": {"NAME": {"master": M, "loads": N, "buffered": B, "port": P}},
#    "cells": {"MASTER": COUNT}, "tiles": T}
# Each flop drives N gate inputs, half of them through B buffers and an
# inverter when B is set, and an output port when P is set. The top gets T
# instances of a cfr_tile block, whose bc_freq pins a flop drives when
# "tile_loads" is set for it.

import json
import os
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]

description = json.loads(sys.argv[1])
database = odb.dbDatabase.create()
for lef in LEFS:
    odb.read_lef(database, os.path.join(PLATFORM, lef))
chip = odb.dbChip.create(database, database.getTech())
block = odb.dbBlock.create(chip, description["design"])
block.setDieArea(odb.Rect(0, 0, 100000, 100000))
count = 0


def master(name):
    found = database.findMaster(name)
    if found is None:
        raise SystemExit(f"no master {name}")
    return found


def instance(master_name, name=None):
    global count
    count += 1
    inst = odb.dbInst.create(block, master(master_name) if isinstance(master_name, str) else master_name,
                             name or f"cell_{count}")
    inst.setLocation(0, 0)
    inst.setPlacementStatus("PLACED")
    return inst


def net():
    global count
    count += 1
    return odb.dbNet.create(block, f"net_{count}")


def gates(driven, number):
    for _ in range(number):
        instance("NAND2x1_ASAP7_75t_L").findITerm("A").connect(driven)


# Tile block for the top
tiles = []
if description.get("tiles"):
    library = odb.dbLib.create(database, "tile_library", database.getTech())
    tile = odb.dbMaster.create(library, "cfr_tile")
    tile.setType("BLOCK")
    tile.setWidth(10000)
    tile.setHeight(10000)
    odb.dbMTerm.create(tile, "bc_freq", "INPUT", "SIGNAL")
    tile.setFrozen()
    tiles = [instance(tile, f"g_tile[{lane}].u_tile") for lane in range(description["tiles"])]

# Flops and their loads
for name, flop in description.get("flops", {}).items():
    output = net()
    inst = instance(flop.get("master", "DFFHQNx1_ASAP7_75t_L"), name)
    inst.findITerm("QN").connect(output)
    loads = flop.get("loads", 1)
    buffered = flop.get("buffered", 0)
    if buffered:
        driven = output
        for _ in range(buffered):
            stage = instance("BUFx2_ASAP7_75t_L")
            stage.findITerm("A").connect(driven)
            driven = net()
            stage.findITerm("Y").connect(driven)
        inverter = instance("INVx1_ASAP7_75t_L")
        inverter.findITerm("A").connect(output)
        inverted = net()
        inverter.findITerm("Y").connect(inverted)
        gates(driven, loads // 2)
        gates(inverted, loads - loads // 2)
    else:
        gates(output, loads)
    if flop.get("port"):
        port = odb.dbBTerm.create(output, flop["port"])
        port.setIoType("OUTPUT")
    for tile_instance in tiles[:flop.get("tile_loads", 0)]:
        tile_instance.findITerm("bc_freq").connect(output)

# Other cells
for master_name, number in description.get("cells", {}).items():
    for _ in range(number):
        instance(master_name)

odb.write_db(database, description["path"])
print(f"wrote {description['path']} with {count} objects")
