import argparse
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser(description="Utilisation of the tile's core and of the top's strips")
parser.add_argument("--tile-start", required=True, help="the tile's database before placement")
parser.add_argument("--tile", required=True, help="the tile's final database")
parser.add_argument("--top", required=True, help="the top's final database")
parser.add_argument("--start-target", type=float, required=True, help="the tile's starting utilisation in percent")
parser.add_argument("--start-tolerance", type=float, default=1.0, help="allowed distance from the target in points")
parser.add_argument("--max-final", type=float, required=True, help="highest final utilisation of any region in percent")
args = parser.parse_args()

failures = []


def fail(message):
    print(f"utilisation: FAIL {message}")
    sys.exit(1)


def load(path):
    if not Path(path).is_file():
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


# AREA RULE
# Utilisation is the area of logic and tap cells over the free row area of a region. Fill and decap
# cells are left out, because they only take up what placement left empty. Rows already end a halo
# away from every macro, so macros need no further deduction. A cell belongs to the region that holds
# its centre.
def counted(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() != "CORE_SPACER"


def overlap(box, region):
    x_low, y_low = max(box.xMin(), region[0]), max(box.yMin(), region[1])
    x_high, y_high = min(box.xMax(), region[2]), min(box.yMax(), region[3])
    return max(0, x_high - x_low) * max(0, y_high - y_low)


def row_area(block, region):
    return sum(overlap(row.getBBox(), region) for row in block.getRows())


# Before placement cells are not where they will be, so the whole core takes every cell.
def cell_area(block, region, placed):
    area = 0
    for inst in block.getInsts():
        if not counted(inst):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if not placed or region[0] <= x < region[2] and region[1] <= y < region[3]:
            area += box.getDX() * box.getDY()
    return area


def core_region(block):
    core = block.getCoreArea()
    return (core.xMin(), core.yMin(), core.xMax(), core.yMax())


def square_microns(block, area):
    return area / block.getDbUnitsPerMicron() ** 2


rows = []


def measure(label, block, region, low=None, high=None, note="", placed=True):
    free = row_area(block, region)
    used = cell_area(block, region, placed)
    if free == 0:
        fail(f"{label} holds no rows")
    share = 100 * used / free
    ok = (low is None or share >= low) and (high is None or share <= high)
    bound = f"{low:g} to {high:g}%" if low is not None else f"at most {high:g}%"
    rows.append((label, square_microns(block, used), square_microns(block, free), share, bound, ok, note))
    if not ok:
        failures.append(f"{label} {share:.1f}% (limit {bound})")
    return share


# TILE
tile_start = load(args.tile_start)
tile = load(args.tile)
measure("tile core, start", tile_start, core_region(tile_start), args.start_target - args.start_tolerance,
        args.start_target + args.start_tolerance, Path(args.tile_start).name, placed=False)
measure("tile core, final", tile, core_region(tile), None, args.max_final, Path(args.tile).name)

# TOP STRIPS
# The tile array is the bounding box of the tile instances. The west strip runs the core's height west of
# it, the north band and the south strip span the array's width to the core's east edge, and the channels
# are the array's rows outside the tiles.
top = load(args.top)
tiles = [inst for inst in top.getInsts() if inst.getMaster().getName() == tile.getName()]
if len(tiles) != 16:
    fail(f"{args.top} holds {len(tiles)} tiles, expected 16")
array = (min(inst.getBBox().xMin() for inst in tiles), min(inst.getBBox().yMin() for inst in tiles),
         max(inst.getBBox().xMax() for inst in tiles), max(inst.getBBox().yMax() for inst in tiles))
core = core_region(top)
strips = {
    "west strip": (core[0], core[1], array[0], core[3]),
    "north band": (array[0], array[3], core[2], core[3]),
    "south strip": (array[0], core[1], core[2], array[1]),
    "channels": array,
}
name = Path(args.top).name
for label, region in strips.items():
    measure(f"top {label}", top, region, None, args.max_final, name)
measure("top core", top, core, None, args.max_final, name)

# REPORT
micron = top.getDbUnitsPerMicron()
print(f"databases: {args.tile_start}, {args.tile}, {args.top}")
print("Utilisation is logic and tap cell area over free row area. Fill and decap are left out.")
print("West strip, north band and south strip are bounded by the core and the tile array, "
      f"{', '.join(f'{value / micron:.2f}' for value in array)} um.\n")
print(f"{'region':<22}{'cells um2':>12}{'rows um2':>12}{'util %':>9}  {'limit':<14}{'database'}")
for label, used, free, share, bound, ok, note in rows:
    print(f"{label:<22}{used:>12.1f}{free:>12.1f}{share:>9.1f}  {bound:<14}{note}{'' if ok else '  FAIL'}")

if failures:
    print(f"utilisation: FAIL {', '.join(failures)}")
    sys.exit(1)
print("utilisation: PASS")
