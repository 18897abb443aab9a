import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
db = design.getDb()

port_net = block.findBTerm("scan_en").getNet()
if port_net is None:
    sys.exit("scan_swap: port scan_en drives no net")

# SCAN ENABLE BUFFER
# The port drives one buffer, and every scan enable load moves behind it, so the level above sees a
# single cell input on scan_en. Repair builds the tree from the buffer.
vt_tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
buffer_master = db.findMaster("BUFx4f_ASAP7_75t_" + vt_tags[os.environ["VT_LIST"].split()[0]])
if block.findNet("scan_enable") is not None or block.findInst("scan_enable_buffer") is not None:
    sys.exit("scan_swap: scan_enable or scan_enable_buffer exists already")
scan_enable = odb.dbNet.create(block, "scan_enable")
for iterm in list(port_net.getITerms()):
    iterm.disconnect()
    iterm.connect(scan_enable)
enable_buffer = odb.dbInst.create(block, buffer_master, "scan_enable_buffer")
enable_buffer.findITerm("A").connect(port_net)
enable_buffer.findITerm("Y").connect(scan_enable)

# SWAP
# Each DFFHQN becomes the SDFH of its drive, under the same name. SE goes to the buffered scan enable,
# and SI to the flop's own QN until the chain is stitched.
swapped = 0
for inst in list(block.getInsts()):
    master_name = inst.getMaster().getName()
    if not master_name.startswith("DFFHQN"):
        continue
    twin = db.findMaster(master_name.replace("DFFHQN", "SDFH"))
    if twin is None:
        sys.exit(f"scan_swap: {master_name} has no scan twin")

    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    if None in nets.values():
        sys.exit(f"scan_swap: {name} has an unconnected pin")

    # A flop held in a placement group (the top's link_out registers) stays in it.
    group = inst.getGroup()
    odb.dbInst.destroy(inst)
    flop = odb.dbInst.create(block, twin, name)
    if group is not None:
        group.addInst(flop)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(scan_enable)
    flop.findITerm("SI").connect(nets["QN"])
    swapped += 1

# CHECK
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDFL"))]
if plain:
    sys.exit(f"scan_swap: {len(plain)} flops have no scan input, first: {plain[:5]}")
if swapped == 0:
    sys.exit("scan_swap: no flop was swapped")
for group in block.getGroups():
    if not group.getInsts():
        sys.exit(f"scan_swap: group {group.getName()} lost its cells")

if design.evalTclString("catch global_connect ::flow_message") != "0":
    sys.exit(f"scan_swap: global_connect failed: {design.evalTclString('set ::flow_message')}")
print(f"scan_swap: {swapped} flops swapped to scan flops, scan_en buffered once", flush=True)
design.writeDb(os.environ["OUTPUT"])
