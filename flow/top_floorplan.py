import math
import os
import re
import sys

import odb
from openroad import Design, Tech

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

tech = Tech()
design = Design(tech)


def fail(message):
    print(f"top_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


# evalTclString returns an error message like any result, so each command is caught here.
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::flow_message") != "0":
        fail(f"{command}: {design.evalTclString('set ::flow_message')}")


tcl("source flow/common.tcl")

block = design.getBlock()
db = design.getDb()
layers = db.getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def microns(value):
    return value / dbu


# PLAN
# Strip sizes in um. The west strip is a lower bound, because the die is widened to 1.2:1.
aspect_ratio = (6, 5)
margin = 1.08
west_strip_min = 120.0
north_band_min = 25.0
south_strip_min = 35.0
channel_min = 7.5
channel_max = 10.0
operand_column_gap = 18.36          # rows of 14 um between the halos, for the west column's pins
macro_halo = 2.0                     # as tapcell cuts rows by default
operand_hold_band = 5.0              # at each SRAM pin edge, halo included, for hold buffers
result_hold_band = 7.0

# MACROS
# Instances are found by master, and their place in the array or buffer by the generate indices in
# their names, which keep their backslashes when read from an escaped netlist.
index = r"\\?\[(\d+)\\?\]"
tiles = {}
operand_memories = {}
result_memories = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = inst.getName()
    if master == "gemm_tile":
        found = re.search(f"g_tile_row{index}\\.g_tile_col{index}", name)
        tiles[int(found.group(1)), int(found.group(2))] = inst
    elif master == "fakeram_256x128":
        found = re.search(f"g_buffer{index}\\.g_operand{index}\\.g_half{index}", name)
        operand_memories[tuple(int(group) for group in found.groups())] = inst
    elif master == "fakeregfile_64x64":
        found = re.search(f"g_merge{index}", name)
        result_memories[int(found.group(1))] = inst

if len(tiles) != 16 or len(operand_memories) != 8 or len(result_memories) != 4:
    fail(f"found {len(tiles)} tiles, {len(operand_memories)} operand and {len(result_memories)} result memories")

tile_master = tiles[0, 0].getMaster()
operand_master = operand_memories[0, 0, 0].getMaster()
result_master = result_memories[0].getMaster()

floorplan = design.getFloorplan()
site = floorplan.findSite("asap7sc7p5t")
site_width = site.getWidth()
row_height = site.getHeight()
m4 = layers.findLayer("M4")
m5 = layers.findLayer("M5")
m6 = layers.findLayer("M6")

# ARRAY PITCH
# The channel is a whole number of rows, and the pitch a whole number of M4 and M5 tracks, so that every
# tile lies on the placement grid with its pins on the top's tracks.
tile_width = tile_master.getWidth()
tile_height = tile_master.getHeight()
channel = math.ceil(to_dbu(channel_min) / row_height) * row_height
while (tile_width + channel) % m5.getPitch() or (tile_height + channel) % m4.getPitch() \
        or (tile_width + channel) % site_width:
    channel += row_height
if channel > to_dbu(channel_max):
    fail(f"no channel up to {channel_max} um puts the tiles on the grid")
pitch_x = tile_width + channel
pitch_y = tile_height + channel
array_width = 4 * tile_width + 3 * channel
array_height = 4 * tile_height + 3 * channel

# OUTLINE
# One step of the M4 track and row grids is left spare for aligning the array, and goes to the north band.
alignment = math.lcm(row_height, m4.getPitch())
core_height = to_dbu(south_strip_min) + array_height + to_dbu(north_band_min) + alignment
core_height = math.ceil(core_height / row_height) * row_height
die_height = core_height + 2 * to_dbu(margin)
die_height = max(die_height, math.ceil((to_dbu(west_strip_min + 2 * margin) + array_width)
                                       * aspect_ratio[1] / aspect_ratio[0] / row_height) * row_height)
die_width = die_height * aspect_ratio[0] // aspect_ratio[1]
if die_width * aspect_ratio[1] != die_height * aspect_ratio[0]:
    fail("the outline is not exactly 1.2:1")

die = odb.Rect(0, 0, die_width, die_height)
core = odb.Rect(to_dbu(margin), to_dbu(margin), die_width - to_dbu(margin), die_height - to_dbu(margin))
floorplan.initFloorplan(die, core, site)
tcl(f"source {platform}/openRoad/make_tracks.tcl")
core = block.getCoreArea()


def track_grid(layer, vertical):
    grid = block.findTrackGrid(layer)
    origin, _, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
    return origin, step


def pin_center(master, layer, vertical):
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() == layer:
                    return (box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
    fail(f"{master.getName()} has no signal pin on {layer.getName()}")


# The first position from start, in the given steps, that puts the master's pins on tracks.
def aligned(start, step, pin_offset, tracks, downwards=False):
    origin, track_pitch = tracks
    position = start
    for _ in range(track_pitch):
        if (position + pin_offset - origin) % track_pitch == 0:
            return position
        position += -step if downwards else step
    fail(f"no position near {microns(start):.3f} um puts the pins on tracks")


def snap(value, origin, step, downwards=False):
    steps = (value - origin) / step
    return origin + step * (math.floor(steps) if downwards else math.ceil(steps))


def place(inst, x, y, orientation="R0"):
    inst.setOrient(orientation)
    inst.setLocation(x, y)
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        fail(f"{inst.getName()} lands at {box.xMin()}, {box.yMin()} instead of {x}, {y}")
    inst.setPlacementStatus("FIRM")


m4_tracks = track_grid(m4, vertical=False)
m5_tracks = track_grid(m5, vertical=True)
m6_tracks = track_grid(m6, vertical=False)

# TILE ARRAY
# South-east corner of the core, row 0 at the north. Tiles are not mirrored, so that a_out of tile (r, c)
# faces a_in of tile (r, c + 1) and b_out of tile (r, c) faces b_in of tile (r + 1, c).
array_x = snap(core.xMax() - array_width, core.xMin(), site_width, downwards=True)
array_x = aligned(array_x, site_width, pin_center(tile_master, m5, vertical=True), m5_tracks, downwards=True)
array_y = snap(core.yMin() + to_dbu(south_strip_min), core.yMin(), row_height)
array_y = aligned(array_y, row_height, pin_center(tile_master, m4, vertical=False), m4_tracks)
for (row, column), inst in tiles.items():
    place(inst, array_x + column * pitch_x, array_y + (3 - row) * pitch_y)

# OPERAND MEMORIES
# Two columns of four at the west edge, mirrored so that their pins face east. B sits in the north half
# next to the north band, A below it. Halves 0 and 1 of a buffer are stacked, and the two buffers of each
# half sit side by side, because the read data select chooses between them.
operand_width = operand_master.getWidth()
operand_height = operand_master.getHeight()
operand_pin = pin_center(operand_master, m4, vertical=False)
column_x = [core.xMin(), snap(core.xMin() + operand_width + to_dbu(operand_column_gap), core.xMin(), site_width)]
stack = [(1, 0), (1, 1), (0, 0), (0, 1)]                       # (operand, half) from north to south
lowest = aligned(core.yMin(), 1, operand_pin, m4_tracks)
highest = aligned(core.yMax() - operand_height, 1, operand_pin, m4_tracks, downwards=True)
for level, (operand, half) in enumerate(stack):
    y = highest - level * (highest - lowest) // 3
    y = aligned(y, 1, operand_pin, m4_tracks, downwards=True)
    for buffer in range(2):
        place(operand_memories[buffer, operand, half], column_x[1 - buffer], y, "MY")

# RESULT MEMORIES
# One below the west end of each tile column, on the core's south edge, with its pins facing east to its
# merge unit.
result_y = aligned(core.yMin(), 1, pin_center(result_master, m4, vertical=False), m4_tracks)
for column, inst in result_memories.items():
    place(inst, array_x + column * pitch_x, result_y, "MY")

# KEEP-OUTS
# Rows end a halo away from every macro. Soft blockages keep global placement out of the channels and
# the hold bands at the SRAM pin edges, and leave them to the clock buffers, repeaters and hold buffers
# that are legalised there later.
tcl(f"cut_rows -halo_width_x {macro_halo} -halo_width_y {macro_halo}")


def soft_blockage(x_low, y_low, x_high, y_high):
    area = odb.dbBlockage_create(block, x_low, y_low, x_high, y_high)
    area.setSoft()


for inst in operand_memories.values():
    box = inst.getBBox()
    soft_blockage(box.xMax(), box.yMin(), box.xMax() + to_dbu(operand_hold_band), box.yMax())
for inst in result_memories.values():
    box = inst.getBBox()
    soft_blockage(box.xMax(), box.yMin(), box.xMax() + to_dbu(result_hold_band), box.yMax())

array_top = array_y + array_height
for step in range(1, 4):
    channel_x = array_x + step * pitch_x - channel
    soft_blockage(channel_x, array_y, channel_x + channel, array_top)
    channel_y = array_y + step * pitch_y - channel
    soft_blockage(array_x, channel_y, array_x + array_width, channel_y + channel)

# PORT GROUPS
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}


def bits(base):
    pattern = re.compile(re.escape(base) + r"(?:\\?\[(\d+)\\?\])?$")
    found = [(int(m.group(1) or 0), name) for name in ports if (m := pattern.match(name))]
    if not found:
        fail(f"no port {base}")
    return [name for _, name in sorted(found, reverse=True)]


def group(*bases):
    return sum((bits(base) for base in bases), [])


link_fields = ("valid", "id", "operand", "buffer", "index", "data")
link_in = group(*(f"link_in_{field}" for field in link_fields))
link_out = group(*(f"link_out_{field}" for field in link_fields))
register_port = group("reg_clk", "reg_rst_n", "rst_n", "reg_req", "reg_write", "reg_addr", "reg_wdata",
                      "reg_ack", "reg_rdata")
results = group("res_valid", "res_ready", "res_last", "res_data")
scan = group("scan_en", "scan_in", "scan_out")
clock = bits("clk")

placed = link_in + link_out + register_port + results + scan + clock
missing = sorted(set(ports) - set(placed))
if missing or len(placed) != len(set(placed)):
    fail(f"ports without a place: {missing[:8]}")


def spread(count, tracks, low, high):
    origin, step = tracks
    first = snap(low, origin, step)
    usable = list(range(first, high + 1, step))
    if len(usable) < count:
        fail(f"{count} pins do not fit on {len(usable)} tracks")
    return [usable[int((position + 0.5) * len(usable) / count)] for position in range(count)]


pin_depth = to_dbu(0.24)


def make_pin(name, layer, x_low, y_low, x_high, y_high):
    bpin = odb.dbBPin_create(ports[name])
    odb.dbBox_create(bpin, layer, x_low, y_low, x_high, y_high)
    bpin.setPlacementStatus("FIRM")


# PINS
# The link enters on the west edge beside tile row 0 and the north band and leaves on the east edge at
# the same offsets, on M6, which runs over the tiles. Two abutted macros then connect pin for pin.
half_width = m6.getWidth() // 2
for y, west_name, east_name in zip(reversed(spread(len(link_in), m6_tracks, array_top - pitch_y + channel,
                                                   core.yMax())), link_in, link_out):
    make_pin(west_name, m6, 0, y - half_width, pin_depth, y + half_width)
    make_pin(east_name, m6, die_width - pin_depth, y - half_width, die_width, y + half_width)

# The south edge holds, from west to east, the register port with the resets, the result port split
# around the clock pin below the middle of the array, and scan below tile column 3.
half_width = m5.getWidth() // 2
array_middle = array_x + array_width // 2
clock_x = snap(array_middle, *m5_tracks)
gap = to_dbu(2.0)
south = [
    (register_port, column_x[1] + operand_width + to_dbu(operand_column_gap), array_x + pitch_x // 2),
    (results[:len(results) // 2], array_x + pitch_x * 3 // 4, clock_x - gap),
    (results[len(results) // 2:], clock_x + gap, array_x + pitch_x * 13 // 4),
    (scan, array_x + pitch_x * 27 // 8, core.xMax() - gap),
]
for names, low, high in south:
    for x, name in zip(spread(len(names), m5_tracks, low, high), names):
        make_pin(name, m5, x - half_width, 0, x + half_width, pin_depth)
make_pin(clock[0], m5, clock_x - half_width, 0, clock_x + half_width, pin_depth)

# REPORT
west_strip = array_x - core.xMin()
north_band = core.yMax() - array_top
south_strip = array_y - core.yMin()
print(f"top_floorplan: die {microns(die_width):.3f} x {microns(die_height):.3f} um, tile {microns(tile_width):.2f} um "
      f"at a pitch of {microns(pitch_x):.2f} um (channel {microns(channel):.2f} um)")
print(f"top_floorplan: west strip {microns(west_strip):.2f} um, north band {microns(north_band):.2f} um, "
      f"south strip {microns(south_strip):.2f} um")

design.writeDb(os.environ["OUTPUT"])
