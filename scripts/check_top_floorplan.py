# ============================================================================
# check_top_floorplan.py : floorplan targets of the placed top
# ============================================================================
# Run with openroad -python from the flow (make top-check), which gives the
# settings in the environment. CHECK_PLACED_ODB and CHECK_FLOORPLAN_ODB, or
# the first two .odb arguments, replace the flow's databases.

import fnmatch
import os
import sys
import tomllib

import odb

UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE      = 0.03
CHANNEL_LIMIT_UM      = 12.0
TILE_ROWS             = 8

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


# Taps and fill take no part in the utilization, ties and macros do
def utilization(block):
    used_area = 0
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind == "BLOCK" or (kind.startswith("CORE") and kind not in ("CORE_WELLTAP", "CORE_SPACER")):
            used_area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    core = block.getCoreArea()
    return 100.0 * used_area / (core.dx() * core.dy())


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def inside(box, outline):
    return (box.xMin() >= outline.xMin() and box.yMin() >= outline.yMin()
            and box.xMax() <= outline.xMax() and box.yMax() <= outline.yMax())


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
# Utilization and core shape
# ----------------------------------------------------------------------------

target = float(setting("TOP_UTILIZATION"))
planned = utilization(floorplan)
check(abs(planned - target) <= UTILIZATION_TOLERANCE,
      f"utilization at the floorplan is {planned:.2f}%, target {target}% +-{UTILIZATION_TOLERANCE}")

limit = float(setting("PLACED_UTILIZATION_LIMIT"))
after = utilization(placed)
check(after < limit, f"utilization after placement is {after:.2f}%, limit {limit}%")

aspect = float(setting("TOP_ASPECT_RATIO"))
ratio = core.dy() / core.dx()
check(abs(ratio - aspect) <= ASPECT_TOLERANCE, f"core height over width is {ratio:.4f}, target {aspect}")

# ----------------------------------------------------------------------------
# Tile lanes
# ----------------------------------------------------------------------------

# The lane is read from the tie cells on lane_id, because that constant is
# what the tile sees. The instance name only reflects the generate loop.
def tied_lane(tile):
    lane = 0
    for iterm in tile.getITerms():
        pin = iterm.getMTerm().getName()
        if not pin.startswith("lane_id"):
            continue
        net = iterm.getNet()
        others = [] if net is None else [other for other in net.getITerms() if other.isOutputSignal()]
        kinds = [other.getInst().getMaster().getType() for other in others]
        if not check(kinds in (["CORE_TIEHIGH"], ["CORE_TIELOW"]) and not net.getBTerms(),
                     f"tile {tile.getName()} pin {pin} is not driven by exactly one tie cell"):
            return None
        if kinds == ["CORE_TIEHIGH"]:
            bit = int(pin[pin.index("[") + 1:-1]) if "[" in pin else 0
            lane |= 1 << bit
    return lane


tiles = [inst for inst in placed.getInsts() if inst.getMaster().getName() == "cfr_tile"]
srams = [inst for inst in placed.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"]
check(len(tiles) == 16, f"found {len(tiles)} cfr_tile instances, wanted 16")
check(len(srams) == 2, f"found {len(srams)} fakeram7_256x32 instances, wanted 2")

lanes = {tile.getName(): tied_lane(tile) for tile in tiles}
found = sorted(lane for lane in lanes.values() if lane is not None)
check(found == list(range(16)), f"tiles hold lanes {found}, wanted 0 to 15 once each")

# ----------------------------------------------------------------------------
# Tile columns and channels
# ----------------------------------------------------------------------------

columns = {}
for tile in tiles:
    columns.setdefault(tile.getBBox().xMin(), []).append(tile)
column_sizes = [len(columns[x]) for x in sorted(columns)]
row_height = next(iter(placed.getRows())).getSite().getHeight()
row_spans = {}

if check(column_sizes == [TILE_ROWS, TILE_ROWS], f"tiles stand in columns of {column_sizes}, wanted two of eight"):
    west, east = (sorted(columns[x], key=lambda tile: -tile.getBBox().yMin()) for x in sorted(columns))

    for name, column, orientation, wanted in (("west", west, "R0", list(range(8))),
                                             ("east", east, "MX", list(range(15, 7, -1)))):
        found = [lanes[tile.getName()] for tile in column]
        check(found == wanted, f"{name} column holds lanes {found} from north to south, wanted {wanted}")
        for tile in column:
            check(tile.getOrient() == orientation,
                  f"{name} tile {tile.getName()} is {tile.getOrient()}, wanted {orientation}")
        for upper, lower in zip(column, column[1:]):
            gap = micron(placed, upper.getBBox().yMin() - lower.getBBox().yMax())
            check(0 < gap <= CHANNEL_LIMIT_UM,
                  f"channel below {upper.getName()} is {gap:.3f} um, wanted above 0 and at most {CHANNEL_LIMIT_UM}")

    for row, (west_tile, east_tile) in enumerate(zip(west, east)):
        west_box, east_box = west_tile.getBBox(), east_tile.getBBox()
        gap = micron(placed, east_box.xMin() - west_box.xMax())
        check(0 < gap <= CHANNEL_LIMIT_UM,
              f"vertical channel in row {row} is {gap:.3f} um, wanted above 0 and at most {CHANNEL_LIMIT_UM}")
        check(abs(west_box.yMin() - east_box.yMin()) <= row_height,
              f"tiles of row {row} are {micron(placed, west_box.yMin() - east_box.yMin()):.3f} um apart in height")
        row_spans[row] = (min(west_box.yMin(), east_box.yMin()), max(west_box.yMax(), east_box.yMax()))

    for tile in tiles:
        check(inside(tile.getBBox(), core), f"tile {tile.getName()} is outside the core")

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The keep-out is the gap that tapcell cuts in the rows around each macro
halo_x = round(float(setting("MACRO_ROWS_HALO_X")) * placed.getDbUnitsPerMicron())
halo_y = round(float(setting("MACRO_ROWS_HALO_Y")) * placed.getDbUnitsPerMicron())
check(halo_x > 0 and halo_y > 0, f"SRAM keep-out is {halo_x} x {halo_y} nm, wanted above zero")
west_column_x = min(columns) if columns else core.xMin()

for sram in srams:
    box = sram.getBBox()
    name = sram.getName()
    check(inside(box, core), f"SRAM {name} is outside the core")
    check(box.xMax() <= west_column_x, f"SRAM {name} is not west of the west tile column")
    check(sram.getOrient() == "R0", f"SRAM {name} is {sram.getOrient()}, wanted R0 with its pins to the west")
    for tile in tiles:
        check(not overlaps(box, tile.getBBox()), f"SRAM {name} overlaps tile {tile.getName()}")

    keepout = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
    rows = [row.getName() for row in placed.getRows() if overlaps(row.getBBox(), keepout)]
    check(not rows, f"{len(rows)} rows enter the keep-out of SRAM {name}")
    cells = [inst.getName() for inst in placed.getInsts()
             if inst.getMaster().getType().startswith("CORE") and overlaps(inst.getBBox(), keepout)]
    check(not cells, f"{len(cells)} cells overlap the keep-out of SRAM {name}, such as {cells[:3]}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

edges = {
    "west": ["eq_*", "fb_*"],
    "east": ["pr_*"],
    "north": ["reg_*", "fr_*", "clk", "rst_n", "reg_clk", "reg_rst_n", "scan_*"],
}
tech = placed.getTech()
top_layer = setting("MAX_ROUTING_LAYER")
top_level = tech.findLayer(top_layer).getRoutingLevel()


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


# Lane of a data bit, for the row checks
def data_lane(name):
    if not (name.startswith("eq_data[") or name.startswith("pr_data[")):
        return None
    return int(name[name.index("[") + 1:-1]) // 32


signal_ports = 0
for bterm in placed.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_ports += 1
    wanted = [edge for edge, patterns in edges.items()
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not check(len(wanted) == 1, f"port {name} matches the patterns of {len(wanted)} edges"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not check(boxes, f"port {name} has no pin shape"):
        continue
    lane = data_lane(name)
    for box in boxes:
        layer = box.getTechLayer()
        check(layer.getRoutingLevel() <= top_level, f"port {name} is on {layer.getName()}, above {top_layer}")
        check(touched_edges(box) == wanted, f"port {name} is on the {touched_edges(box)} edge, wanted {wanted[0]}")
        if lane is not None and row_spans:
            low, high = row_spans[lane if lane < 8 else 15 - lane]
            check(box.yMin() >= low and box.yMax() <= high,
                  f"port {name} of lane {lane} at y {micron(placed, box.yMin()):.3f} um is outside "
                  f"its tile row ({micron(placed, low):.3f} to {micron(placed, high):.3f} um)")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

limits_path = os.path.join(setting("REPO_ROOT"), "signoff", f"{setting('DESIGN_NAME')}.limits.toml")
with open(limits_path, "rb") as limits_file:
    routing = tomllib.load(limits_file)["routing"]
check(top_layer == routing["top_layer"], f"routing ends on {top_layer}, wanted {routing['top_layer']}")

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan = 0
plain = []
for inst in placed.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
        continue
    if master.getName().startswith("SDFH"):
        scan += 1
    else:
        plain.append(f"{inst.getName()} ({master.getName()})")
check(scan > 0, "no SDFH scan flops")
check(not plain, f"{len(plain)} flops have no scan, such as {plain[:3]}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"core {micron(placed, core.dx()):.3f} x {micron(placed, core.dy()):.3f} um, height over width {ratio:.4f}")
print(f"utilization {planned:.2f}% planned, {after:.2f}% placed")
print(f"{len(tiles)} tiles, {len(srams)} SRAMs, {signal_ports} signal ports, "
      f"{scan} scan flops, {len(plain)} plain flops")
for failure in failures:
    print(f"FLOORPLAN CHECK FAIL: {failure}")
if failures:
    sys.exit(1)
print("FLOORPLAN CHECK PASS")
