# ============================================================================
# check_floorplan.py : floorplan targets of a placed block
# ============================================================================
# Run with openroad -python from the flow (make tile-check), which gives the
# settings in the environment. CHECK_PLACED_ODB and CHECK_FLOORPLAN_ODB, or
# the first two .odb arguments, replace the flow's databases.

import fnmatch
import os
import sys
import tomllib

import odb

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        print(f"FLOORPLAN CHECK FAIL: setting {name} is missing")
        sys.exit(1)
    return value


def load(path):
    if not os.path.isfile(path):
        print(f"FLOORPLAN CHECK FAIL: {path} does not exist")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE") and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
            cell_area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    return 100.0 * cell_area / (core.dx() * core.dy())


results = setting("RESULTS_DIR")
arguments = [argument for argument in sys.argv[1:] if argument.endswith(".odb")]
arguments += [None, None]
placed_path = (arguments[0] or os.environ.get("CHECK_PLACED_ODB")
               or os.path.join(results, "3_place.odb"))
floorplan_path = (arguments[1] or os.environ.get("CHECK_FLOORPLAN_ODB")
                  or os.path.join(results, "2_floorplan.odb"))
print(f"placed {placed_path}, floorplan {floorplan_path}")

placed = load(placed_path)
floorplan = load(floorplan_path)
die = placed.getDieArea()
core = placed.getCoreArea()

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

target = float(setting("OUTLINE_UTILIZATION"))
planned = utilization(floorplan)
check(abs(planned - target) <= 1.0, f"utilization of the scan netlist is {planned:.2f}%, target {target}%")

limit = float(setting("PLACED_UTILIZATION_LIMIT"))
after = utilization(placed)
check(after <= limit, f"utilization after placement is {after:.2f}%, limit {limit}%")

aspect = float(setting("OUTLINE_ASPECT"))
ratio = die.dx() / die.dy()
check(abs(ratio / aspect - 1) <= 0.005, f"die width over height is {ratio:.4f}, target {aspect}")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

margin = float(setting("OUTLINE_MARGIN"))
margins = {
    "west": micron(placed, core.xMin() - die.xMin()),
    "east": micron(placed, die.xMax() - core.xMax()),
    "south": micron(placed, core.yMin() - die.yMin()),
    "north": micron(placed, die.yMax() - core.yMax()),
}
for side, value in margins.items():
    least = margin if side in ("north", "south") else margin / 2
    check(value >= least - 1e-6, f"core margin on the {side} edge is {value:.3f} um, at least {least} um")



def inside_core(inst):
    box = inst.getBBox()
    return (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
            and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())


outside = [inst.getName() for inst in placed.getInsts() if inst.isPlaced() and not inside_core(inst)]
check(not outside, f"{len(outside)} cells lie outside the core, such as {outside[:3]}")

unplaced = [inst.getName() for inst in placed.getInsts() if not inst.isPlaced()]
check(not unplaced, f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

edges = [
    ("west", setting("PIN_WEST").split(), setting("PIN_LAYER_WEST_EAST")),
    ("east", setting("PIN_EAST").split(), setting("PIN_LAYER_WEST_EAST")),
    ("north", setting("PIN_NORTH").split() + setting("PIN_CLOCK").split(), setting("PIN_LAYER_NORTH_SOUTH")),
    ("south", setting("PIN_SOUTH").split(), setting("PIN_LAYER_NORTH_SOUTH")),
]
keepout = float(setting("PIN_CORNER_KEEPOUT"))
clocks = setting("PIN_CLOCK").split()


def touched_edges(box):
    touched = []
    if box.xMin() <= die.xMin():
        touched.append("west")
    if box.xMax() >= die.xMax():
        touched.append("east")
    if box.yMax() >= die.yMax():
        touched.append("north")
    if box.yMin() <= die.yMin():
        touched.append("south")
    return touched


signal_ports = 0
for bterm in placed.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_ports += 1
    wanted = [(edge, layer) for edge, patterns, layer in edges
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not check(len(wanted) == 1, f"port {name} matches {len(wanted)} edge patterns"):
        continue
    edge, layer = wanted[0]
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not check(boxes, f"port {name} has no pin shape"):
        continue
    for box in boxes:
        check(box.getTechLayer().getName() == layer,
              f"port {name} is on {box.getTechLayer().getName()}, wanted {layer}")
        check(touched_edges(box) == [edge], f"port {name} is on the {touched_edges(box)} edge, wanted {edge}")
        if edge in ("west", "east"):
            along, low, high = (box.yMin() + box.yMax()) / 2, die.yMin(), die.yMax()
        else:
            along, low, high = (box.xMin() + box.xMax()) / 2, die.xMin(), die.xMax()
        distance = micron(placed, min(along - low, high - along))
        check(distance >= keepout - 1e-6, f"port {name} is {distance:.2f} um from a corner, keep-out {keepout} um")
        if name in clocks:
            offset = micron(placed, abs(along - (low + high) / 2))
            check(offset <= 0.1 * micron(placed, high - low), f"clock port {name} is {offset:.2f} um from the middle")

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

limits_path = os.path.join(setting("PROJECT_ROOT"), "signoff", f"{setting('DESIGN_NAME')}.limits.toml")
with open(limits_path, "rb") as limits_file:
    routing = tomllib.load(limits_file)["routing"]

top_layer = setting("MAX_ROUTING_LAYER")
check(top_layer == routing["top_layer"], f"routing ends on {top_layer}, wanted {routing['top_layer']}")
check(setting("MIN_ROUTING_LAYER") in ("M1", "M2"), "routing must start on M1 or M2")
supply_layer = routing["top_supply_layer"]
top_level = placed.getTech().findLayer(supply_layer).getRoutingLevel()

supplies = {"POWER": 0, "GROUND": 0}
for bterm in placed.getBTerms():
    if bterm.getSigType() not in supplies:
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            supplies[bterm.getSigType()] += 1
            check(box.getTechLayer().getName() == supply_layer,
                  f"supply pin {bterm.getName()} has a shape on {box.getTechLayer().getName()}")
check(supplies["POWER"] > 0 and supplies["GROUND"] > 0, f"supply pins on {supply_layer}: {supplies}")

for net in placed.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top_level:
                failures.append(f"supply net {net.getName()} has a wire on {layer.getName()}")
                break

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan = 0
plain = []
for inst in placed.getInsts():
    master = inst.getMaster()
    if not master.isSequential() or master.getName().startswith("ICG"):
        continue
    if master.getName().startswith("SDF"):
        scan += 1
        enable = inst.findITerm("SE").getNet()
        check(enable is not None, f"scan flop {inst.getName()} has no scan enable")
    else:
        plain.append(inst.getName())
check(scan > 0, "no scan flops")
check(not plain, f"{len(plain)} flops have no scan, such as {plain[:3]}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"die {micron(placed, die.dx()):.3f} x {micron(placed, die.dy()):.3f} um, aspect {ratio:.4f}")
print(f"core {micron(placed, core.dx()):.3f} x {micron(placed, core.dy()):.3f} um, "
      f"margins {', '.join(f'{side} {value:.3f}' for side, value in margins.items())}")
print(f"utilization {planned:.2f}% planned, {after:.2f}% placed")
print(f"{signal_ports} signal ports, supply pin shapes {supplies}, {scan} scan flops, {len(plain)} plain flops")
for failure in failures:
    print(f"FLOORPLAN CHECK FAIL: {failure}")
if failures:
    sys.exit(1)
print("FLOORPLAN CHECK PASS")
