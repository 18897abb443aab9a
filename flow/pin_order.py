import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    sys.exit(f"pin_order: cannot read {args.odb}")
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()

# PINS BY EDGE
# Each pin is placed on the edge that its shape touches, with its offset along that edge from the
# south-west corner, west and east pins counted upwards and south and north pins rightwards.
rows = []
for bterm in block.getBTerms():
    shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        raise SystemExit(f"pin_order: {bterm.getName()} has no shape")
    box = shapes[0]
    if box.xMin() <= die.xMin():
        edge, offset = "west", (box.yMin() + box.yMax()) / 2 - die.yMin()
    elif box.xMax() >= die.xMax():
        edge, offset = "east", (box.yMin() + box.yMax()) / 2 - die.yMin()
    elif box.yMin() <= die.yMin():
        edge, offset = "south", (box.xMin() + box.xMax()) / 2 - die.xMin()
    elif box.yMax() >= die.yMax():
        edge, offset = "north", (box.xMin() + box.xMax()) / 2 - die.xMin()
    else:
        raise SystemExit(f"pin_order: {bterm.getName()} lies on no edge")
    rows.append((edge, offset / unit, box.getTechLayer().getName(), bterm.getIoType().lower(), bterm.getName()))

order = {"west": 0, "south": 1, "east": 2, "north": 3}
rows.sort(key=lambda row: (order[row[0]], row[1], row[4]))

with open(args.out, "w") as out:
    out.write(f"# Written by flow/pin_order.py from {block.getName()}'s final database.\n")
    out.write(f"# die {(die.xMax() - die.xMin()) / unit:.3f} x {(die.yMax() - die.yMin()) / unit:.3f} um\n")
    out.write("# edge offset_um layer direction pin\n")
    for edge, offset, layer, direction, name in rows:
        out.write(f"{edge} {offset:.3f} {layer} {direction} {name}\n")
print(f"pin_order: {len(rows)} pins written to {args.out}")
