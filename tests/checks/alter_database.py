# ============================================================================
# alter_database.py : bad copies of a placed database
# ============================================================================
# Run with openroad -python: alter_database.py IN OUT ACTION, where ACTION
# is {"move": NAME, "north_um": DY} or {"add": MASTER, "count": N}.

import json
import sys

import odb

source, target, action = sys.argv[1], sys.argv[2], json.loads(sys.argv[3])
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

if "move" in action:
    found = [inst for inst in block.getInsts() if inst.getName().replace("\\", "") == action["move"]]
    if len(found) != 1:
        raise SystemExit(f"{action['move']} found {len(found)} times")
    # A fixed macro takes no new location until it is released
    status = found[0].getPlacementStatus()
    found[0].setPlacementStatus("PLACED")
    x, y = found[0].getLocation()
    found[0].setLocation(x, y + round(action["north_um"] * units))
    found[0].setPlacementStatus(status)

if "add" in action:
    master = database.findMaster(action["add"])
    core = block.getCoreArea()
    for index in range(action["count"]):
        inst = odb.dbInst.create(block, master, f"added_{index}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")

odb.write_db(database, target)
