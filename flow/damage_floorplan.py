import os
import sys

import odb
from openroad import Design, Tech

# A copy of a database for the floorplan check's self-tests, with the pin PORT moved to the opposite
# edge at the same offset, or the macro INSTANCE mirrored in its own place. Nothing else changes, so
# the check must fail on that pin or macro alone.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

if not os.environ.get("PORT") and not os.environ.get("INSTANCE"):
    sys.exit("damage_floorplan: neither PORT nor INSTANCE given")

# PIN
if os.environ.get("PORT"):
    port = block.findBTerm(os.environ["PORT"])
    if port is None:
        sys.exit(f"damage_floorplan: no port {os.environ['PORT']}")
    bpins = list(port.getBPins())
    boxes = [box for bpin in bpins for box in bpin.getBoxes()]
    if len(boxes) != 1:
        sys.exit(f"damage_floorplan: {port.getName()} has {len(boxes)} pin shapes, expected 1")
    box = boxes[0]
    layer = box.getTechLayer()
    x_low, y_low, x_high, y_high = box.xMin(), box.yMin(), box.xMax(), box.yMax()

    if x_low == die.xMin() or x_high == die.xMax():
        x_low, x_high = die.xMin() + die.xMax() - x_high, die.xMin() + die.xMax() - x_low
    else:
        y_low, y_high = die.yMin() + die.yMax() - y_high, die.yMin() + die.yMax() - y_low

    odb.dbBPin.destroy(bpins[0])
    bpin = odb.dbBPin.create(port)
    odb.dbBox.create(bpin, layer, x_low, y_low, x_high, y_high)
    bpin.setPlacementStatus("FIRM")
    print(f"damage_floorplan: {port.getName()} moved to {x_low / dbu:.3f}, {y_low / dbu:.3f} um", flush=True)

# MACRO
# Mirrored about its vertical axis, the macro keeps its outline and turns its pins to the other side.
MIRRORED = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}
if os.environ.get("INSTANCE"):
    inst = block.findInst(os.environ["INSTANCE"])
    if inst is None:
        sys.exit(f"damage_floorplan: no instance {os.environ['INSTANCE']}")
    orientation = str(inst.getOrient())
    if orientation not in MIRRORED:
        sys.exit(f"damage_floorplan: {inst.getName()} is in {orientation}, which is not mirrored here")
    box = inst.getBBox()
    x, y = box.xMin(), box.yMin()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(MIRRORED[orientation])
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    print(f"damage_floorplan: {inst.getName()} turned from {orientation} to {inst.getOrient()} at "
          f"{x / dbu:.3f}, {y / dbu:.3f} um", flush=True)

design.writeDb(os.environ["OUTPUT"])
