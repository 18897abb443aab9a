"""Set the top's link_out registers on legal sites in the north band, half-way between the link's edges.

The link's one register stage has 500 ps of input delay in front and 500 ps of output delay behind, and
its ports sit at the same offsets on the west and east edges. Left to the placer, the registers join the
capture registers in the west strip, and their output crosses the whole array (r16 -32.1 ps at SS, r17
-16.5 ps at global route). The placers ignore a region without a group, and global placement diverges
on a fence there (GPL-0304, r17's trials), so the registers are set on sites here, row by row from the
middle of the die, and marked FIRM, which both placers leave in place. Each takes the room of the widest
SDFH twin, since repair may size a register up where it stands.

    INPUT=2_3_scan.odb OUTPUT=2_4_link.odb HALF_WIDTH_UM=20 openroad -python -exit place_link_registers.py
"""
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
die = block.getDieArea()
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()
half = int(float(os.environ.get("HALF_WIDTH_UM", "20")) * dbu)
centre = (die.xMin() + die.xMax()) // 2
regs = sorted([i for i in block.getInsts() if i.getName().startswith("link_out_") and i.getMaster().isSequential()],
              key=lambda i: i.getName())
if not regs:
    sys.exit("place_link_registers: no link_out register")
tiles = [i for i in block.getInsts() if i.getMaster().getName() == "gemm_tile"]
if not tiles:
    sys.exit("place_link_registers: no tile to find the north band by")
array_top = max(t.getBBox().yMax() for t in tiles)
rows = sorted([r for r in block.getRows() if r.getBBox().yMin() >= array_top + 2 * dbu
               and r.getBBox().yMax() <= core.yMax() - 2 * dbu
               and r.getBBox().xMin() <= centre - half and r.getBBox().xMax() >= centre + half],
              key=lambda r: r.getBBox().yMin())
if not rows:
    sys.exit("place_link_registers: no row of the north band spans the middle of the die")
fixed = [i.getBBox() for i in block.getInsts() if i.isFixed() or i.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")]
site = rows[0].getSite().getWidth()
# Repair may size a register up in place (SDFHx1 to SDFHx4 was seen), so each takes the widest twin's room.
db = design.getDb()
suffix = regs[0].getMaster().getName().split("_", 1)[1]
twins = [db.findMaster(f"SDFHx{drive}_{suffix}") for drive in (1, 2, 3, 4)]
room = max(twin.getWidth() for twin in twins if twin is not None)
gap = 2 * site
placed = 0
for row in rows:
    box = row.getBBox()
    x = ((centre - half - box.xMin()) // site) * site + box.xMin()
    while x < centre + half and placed < len(regs):
        inst = regs[placed]
        width = inst.getMaster().getWidth()
        overlap = [f for f in fixed if f.xMin() < x + max(width, room) + gap and f.xMax() > x - gap
                   and f.yMin() < box.yMax() and f.yMax() > box.yMin()]
        if overlap:
            x = ((max(f.xMax() for f in overlap) + gap - box.xMin() + site - 1) // site) * site + box.xMin()
            continue
        inst.setOrient(row.getOrient())
        inst.setLocation(x, box.yMin())
        inst.setPlacementStatus("FIRM")
        x += max(width, room) + gap
        x = ((x - box.xMin() + site - 1) // site) * site + box.xMin()
        placed += 1
if placed != len(regs):
    sys.exit(f"place_link_registers: only {placed} of {len(regs)} registers found a site")
ys = sorted(r.getLocation()[1] for r in regs)
print(f"place_link_registers: {placed} link_out registers FIRM between x {(centre - half) / dbu:.1f} and "
      f"{(centre + half) / dbu:.1f} um, y {ys[0] / dbu:.2f} to {ys[-1] / dbu:.2f} um, {len(rows)} rows")
design.writeDb(os.environ["OUTPUT"])
