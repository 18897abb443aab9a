import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

failures = []


def check(condition, message):
    print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}", flush=True)
    if not condition:
        failures.append(message)


def stop():
    sys.exit(f"check_floorplan: {len(failures)} checks failed")


def finish():
    if failures:
        stop()
    print("check_floorplan: all checks passed", flush=True)
    sys.exit(0)


# SETTINGS
settings = {name: os.environ.get(name, "") for name in ("DESIGN", "INPUT", "TOP_LAYER")}
unset = [name for name, value in settings.items() if not value]
if unset:
    check(False, f"no setting {', '.join(unset)}")
    stop()
design_name = settings["DESIGN"]
top_layer = settings["TOP_LAYER"]

if not os.path.isfile(settings["INPUT"]):
    check(False, f"no database {settings['INPUT']}")
    stop()

tech = Tech()
design = Design(tech)
design.readDb(settings["INPUT"])
block = design.getBlock()
layers = block.getTech()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


# LEVEL RULES
# Each port group lies on one edge and layer. Pairs name an input group and the output group that
# must repeat its offsets and layer pin for pin on the opposite edge.
SIDES = {
    "gemm_tile": [
        ("a_in_*", "west", "M4"),
        ("a_out_*", "east", "M4"),
        ("b_in_*", "north", "M5"),
        ("sum_in_*", "north", "M5"),
        ("b_out_*", "south", "M5"),
        ("sum_out_*", "south", "M5"),
        ("clk", "south", None),
        ("clk_en", "south", None),
        ("rst", "south", None),
        ("scan_*", "south", None),
    ],
    "caloundra_gemm": [
        ("link_in_*", "west", "M6"),
        ("link_out_*", "east", "M6"),
        ("res_*", "south", None),
        ("reg_*", "south", None),
        ("clk", "south", None),
        ("rst_n", "south", None),
        ("scan_*", "south", None),
    ],
}
PAIRS = {
    "gemm_tile": [("a_in_", "a_out_"), ("b_in_", "b_out_"), ("sum_in_", "sum_out_")],
    "caloundra_gemm": [("link_in_", "link_out_")],
}
ASPECT = {
    "gemm_tile": 1.0,
    "caloundra_gemm": 1.2,
}
ROUTING_LAYER = {
    "gemm_tile": "M5",
    "caloundra_gemm": "M7",
}
SUPPLY_LAYER = {
    "gemm_tile": "M5",
    "caloundra_gemm": "M9",
}
if design_name not in SIDES:
    sys.exit(f"check_floorplan: no pin rules for {design_name}")


def find_layer(name):
    layer = layers.findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        check(False, f"no routing layer {name} in the technology")
        stop()
    return layer


highest = find_layer(top_layer).getRoutingLevel()
supply_highest = find_layer(SUPPLY_LAYER[design_name]).getRoutingLevel()

# OUTLINE
die = block.getDieArea()
core = block.getCoreArea()
aspect = ASPECT[design_name]
if design_name == "gemm_tile":
    check(abs(die.dx() - aspect * die.dy()) <= 1 and abs(core.dx() - aspect * core.dy()) <= 1,
          f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um and core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um "
          f"have the aspect ratio {aspect}")

    # Taps, repair buffers and resized cells may add up to 12 points to the starting utilisation.
    if not os.environ.get("UTILIZATION"):
        check(False, "no setting UTILIZATION")
        stop()
    target = float(os.environ["UTILIZATION"])
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                    if inst.getMaster().getType() != "CORE_WELLTAP")
    utilisation = 100 * cell_area / (core.dx() * core.dy())
    check(target - 2 <= utilisation <= target + 12,
          f"utilisation {utilisation:.1f}% lies within {target - 2:.0f}% to {target + 12:.0f}%")
else:
    ratio = die.dx() / die.dy() if die.dy() else 0
    check(abs(ratio - aspect) <= 0.005 * aspect,
          f"die {microns(die.dx()):.2f} x {microns(die.dy()):.2f} um has the aspect ratio {ratio:.4f}, "
          f"{aspect} within 0.5%")


# PINS
def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


def side_of(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def plain(name):
    return name.replace("\\", "")


def listed(names):
    return ": " + ", ".join(names[:6]) if names else ""


signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
misplaced = []
off_grid = []
for bterm in signal_ports:
    name = plain(bterm.getName())
    box = pin_box(bterm)
    if box is None:
        misplaced.append(f"{name} (not one shape)")
        continue
    rule = next(((side, layer) for pattern, side, layer in SIDES[design_name] if fnmatch.fnmatchcase(name, pattern)), None)
    layer = box.getTechLayer().getName()
    if rule is None or side_of(box) != rule[0] or (rule[1] and layer != rule[1]):
        misplaced.append(f"{name} ({side_of(box)}, {layer})")

    grid = block.findTrackGrid(box.getTechLayer())
    horizontal = side_of(box) in ("west", "east")
    centre = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
    if grid is None or centre not in (grid.getGridY() if horizontal else grid.getGridX()):
        off_grid.append(name)

check(signal_ports and not misplaced, f"{len(signal_ports)} pins on their edges and layers{listed(misplaced)}")
check(signal_ports and not off_grid, f"pins on the routing grid{listed(off_grid)}")

ports = {plain(bterm.getName()): bterm for bterm in signal_ports}
for first, second in PAIRS[design_name]:
    names = [name for name in ports if name.startswith(first)]
    unequal = []
    for name in names:
        partner = ports.get(second + name[len(first):])
        box, other = pin_box(ports[name]), partner and pin_box(partner)
        if box is None or other is None:
            unequal.append(f"{name} (no partner)")
        elif box.getTechLayer().getName() != other.getTechLayer().getName():
            unequal.append(f"{name} ({box.getTechLayer().getName()}, {other.getTechLayer().getName()})")
        elif side_of(box) in ("west", "east") and (box.yMin(), box.yMax()) != (other.yMin(), other.yMax()):
            unequal.append(name)
        elif side_of(box) in ("north", "south") and (box.xMin(), box.xMax()) != (other.xMin(), other.xMax()):
            unequal.append(name)
    check(names and not unequal, f"{len(names)} {first}* and {second}* at identical offsets and layers{listed(unequal)}")

# ROUTING LAYERS
check(top_layer == ROUTING_LAYER[design_name],
      f"signal routing up to {top_layer} in the flow's settings, {ROUTING_LAYER[design_name]} by the rules")

above = sorted({box.getTechLayer().getName() for bterm in signal_ports for bpin in bterm.getBPins()
                for box in bpin.getBoxes() if box.getTechLayer().getRoutingLevel() > highest})
check(not above, f"no signal pin above {top_layer}{listed(above)}")

supply_shapes = [sbox for net in block.getNets() if net.isSpecial() for swire in net.getSWires()
                 for sbox in swire.getWires()]


def shape_layer(sbox):
    if sbox.isVia():
        via = sbox.getTechVia() or sbox.getBlockVia()
        return via.getTopLayer()
    return sbox.getTechLayer()


supply_layers = {shape_layer(sbox).getName() for sbox in supply_shapes}
supply_layers |= {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
top_supply = SUPPLY_LAYER[design_name]
above = sorted(name for name in supply_layers if layers.findLayer(name).getRoutingLevel() > supply_highest)
check(not above, f"no supply pin or wire above {top_supply}{listed(above)}")

# The top is checked before placement, which is where the routing layers are set.
maximum = block.getMaxRoutingLayer()
if design_name == "gemm_tile":
    check(0 < maximum <= highest, f"signal routing ends at or below {top_layer} (level {maximum})")
else:
    check(maximum <= highest, f"signal routing ends at or below {top_layer} "
          f"({'level ' + str(maximum) if maximum > 0 else 'not set before placement'})")

# Signal pins on the strap layer keep clear of the straps. Pins lie at the die's edge, so only shapes
# within a pin's length and spacing of it are compared.
pin_boxes = [box for box in map(pin_box, signal_ports) if box is not None]
reach = max((max(box.getDX(), box.getDY()) + box.getTechLayer().getSpacing() for box in pin_boxes), default=0)
edge_shapes = {}
for sbox in supply_shapes:
    if not sbox.isVia() and (sbox.xMin() < die.xMin() + reach or sbox.xMax() > die.xMax() - reach
                             or sbox.yMin() < die.yMin() + reach or sbox.yMax() > die.yMax() - reach):
        edge_shapes.setdefault(sbox.getTechLayer().getName(), []).append(sbox)
clashes = []
for bterm in signal_ports:
    box = pin_box(bterm)
    if box is None:
        continue
    spacing = box.getTechLayer().getSpacing()
    for sbox in edge_shapes.get(box.getTechLayer().getName(), []):
        if (box.xMin() < sbox.xMax() + spacing and sbox.xMin() < box.xMax() + spacing
                and box.yMin() < sbox.yMax() + spacing and sbox.yMin() < box.yMax() + spacing):
            clashes.append(plain(bterm.getName()))
            break
check(not clashes, f"pins clear of supply wires{listed(clashes)}")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# TILE LEVEL
if design_name == "gemm_tile":
    if "MACRO_HALO" in os.environ:
        halo = float(os.environ["MACRO_HALO"]) * dbu
        short = [inst.getName() for inst in macros if inst.getHalo() is None or min(
            inst.getHalo().xMin(), inst.getHalo().yMin(), inst.getHalo().xMax(), inst.getHalo().yMax()) < halo]
        check(not short, f"{len(macros)} macros with a halo of {halo / dbu:.1f} um{listed(short)}")
    else:
        blockages = len(list(block.getBlockages())) + len(list(block.getObstructions()))
        check(not macros and blockages == 0, f"no macros, halos or blockages ({len(macros)} macros, {blockages} blockages)")

    registers = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
    plain_flops = [plain(inst.getName()) for inst in registers if not inst.getMaster().getName().startswith("SDFH")]
    check(registers and not plain_flops, f"{len(registers)} registers are all scan flops{listed(plain_flops)}")

    floating = [plain(inst.getName()) for inst in registers if inst.getMaster().getName().startswith("SDFH")
                and (inst.findITerm("SE").getNet() is None or inst.findITerm("SI").getNet() is None)]
    check(not floating, f"scan inputs connected{listed(floating)}")
    finish()

# TOP LEVEL
# The halo and hold bands are the floorplan script's widths, the north band is the design review's, and
# the corner and clock pin tolerances are the check's own. The rest are the specification's.
TILE_MASTER = "gemm_tile"
OPERAND_MASTER = "fakeram_256x128"
RESULT_MASTER = "fakeregfile_64x64"
TILE_LAYER = "M5"
CHANNEL_MAX = 10.0
CORNER_MAX = 0.1                     # of the die's side, from the core's east and south sides
NORTH_BAND_MIN = 25.0
CLOCK_OFFSET_MAX = 1.0
MACRO_HALO = 2.0
OPERAND_HOLD_BAND = 5.0
RESULT_HOLD_BAND = 7.0
STRAP_PITCH_MAX = 37.0
POWER_LAYERS = ("M8", "M9")

index = r"\\?\[(\d+)\\?\]"


def box_text(box):
    return f"{microns(box.xMin()):.2f}, {microns(box.yMin()):.2f} um"


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def distance(first, second):
    return max(first.xMin() - second.xMax(), second.xMin() - first.xMax(),
               first.yMin() - second.yMax(), second.yMin() - first.yMax(), 0)


# Rectangles of the check's own, and copies of those that OpenDB returns by value, whose SWIG wrappers
# would each print a leak warning at exit.
class Area:
    def __init__(self, x_low, y_low, x_high, y_high):
        self.box = (x_low, y_low, x_high, y_high)

    @classmethod
    def of(cls, rect):
        return cls(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


# TILE ARRAY
tiles = {}
for inst in macros:
    found = re.search(f"g_tile_row{index}\\.g_tile_col{index}", inst.getName())
    if inst.getMaster().getName() == TILE_MASTER and found:
        tiles[int(found.group(1)), int(found.group(2))] = inst
columns = sorted({inst.getBBox().xMin() for inst in tiles.values()})
rows = sorted({inst.getBBox().yMin() for inst in tiles.values()}, reverse=True)
in_grid = (len(tiles) == 16 and len(columns) == 4 and len(rows) == 4
           and all(tiles.get((row, column)) and tiles[row, column].getBBox().xMin() == columns[column]
                   and tiles[row, column].getBBox().yMin() == rows[row] for row in range(4) for column in range(4)))
check(in_grid, f"{len(tiles)} tiles in a 4 x 4 grid, row 0 at the north and column 0 at the west "
      f"({len(columns)} columns, {len(rows)} rows)")
if not in_grid:
    stop()

tile_width = tiles[0, 0].getMaster().getWidth()
tile_height = tiles[0, 0].getMaster().getHeight()
array = Area(columns[0], rows[3], columns[3] + tile_width, rows[0] + tile_height)

orientations = sorted({str(inst.getOrient()) for inst in tiles.values()})
turned = [plain(inst.getName()) for inst in tiles.values() if str(inst.getOrient()) != "R0"]
check(not turned, f"tiles not mirrored, all in {', '.join(orientations)}{listed(turned)}")

channels_x = [columns[step + 1] - columns[step] - tile_width for step in range(3)]
channels_y = [rows[step] - rows[step + 1] - tile_height for step in range(3)]
widths = sorted(set(channels_x + channels_y))
check(max(widths) <= CHANNEL_MAX * dbu and min(widths) > 0,
      f"channels between tiles {', '.join(f'{microns(width):.2f}' for width in widths)} um wide, "
      f"at most {CHANNEL_MAX:.0f} um")

east_gap = core.xMax() - array.xMax()
south_gap = array.yMin() - core.yMin()
check(0 <= east_gap <= CORNER_MAX * die.dx() and 0 <= south_gap <= CORNER_MAX * die.dy(),
      f"tile array in the south-east corner, {microns(east_gap):.2f} um from the core's east side and "
      f"{microns(south_gap):.2f} um from its south side, within {CORNER_MAX * 100:.0f}% of the die")

# Vertical channels first, west to east, then horizontal ones, north to south.
channels = [Area(columns[step] + tile_width, array.yMin(), columns[step + 1], array.yMax()) for step in range(3)]
channels += [Area(array.xMin(), rows[step + 1] + tile_height, array.xMax(), rows[step]) for step in range(3)]
row_boxes = [Area.of(row.getBBox()) for row in block.getRows()]
soft_blockages = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
taps = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"]
bare = []
for number, channel in enumerate(channels):
    name = f"{'vertical' if number < 3 else 'horizontal'} channel {number % 3}"
    if not any(overlap(box, channel) for box in row_boxes):
        bare.append(f"{name} (no rows)")
    elif not any(contains(channel, box) for box in taps):
        bare.append(f"{name} (no taps)")
    elif not any(contains(box, channel) for box in soft_blockages):
        bare.append(f"{name} (no soft blockage)")
check(not bare, f"{len(channels)} channels hold rows with taps under a soft blockage{listed(bare)}")

# The band above the array holds cells only.
north_band = Area(array.xMin(), array.yMax(), core.xMax(), core.yMax())
inside_band = [plain(inst.getName()) for inst in macros if overlap(inst.getBBox(), north_band)]
band_rows = sum(1 for box in row_boxes if overlap(box, north_band))
check(north_band.yMax() - north_band.yMin() >= NORTH_BAND_MIN * dbu and band_rows and not inside_band,
      f"north band {microns(north_band.yMax() - north_band.yMin()):.2f} um deep (at least {NORTH_BAND_MIN:.0f} um), "
      f"{band_rows} rows and no macro{listed(inside_band)}")

tile_master = tiles[0, 0].getMaster()
tile_highest = find_layer(TILE_LAYER).getRoutingLevel()
tile_layers = {box.getTechLayer() for mterm in tile_master.getMTerms() for mpin in mterm.getMPins()
               for box in mpin.getGeometry()}
tile_layers |= {box.getTechLayer() for box in tile_master.getObstructions() if box.getTechLayer() is not None}
tile_routing = sorted((layer for layer in tile_layers if layer.getRoutingLevel() > 0), key=lambda layer: layer.getRoutingLevel())
above = [layer.getName() for layer in tile_routing if layer.getRoutingLevel() > tile_highest]
check(tile_routing and not above,
      f"tile pins and obstructions on {tile_routing[0].getName() if tile_routing else '-'} to "
      f"{tile_routing[-1].getName() if tile_routing else '-'}, none above {TILE_LAYER}{listed(above)}")

# SRAMS
operand_memories = {}
result_memories = {}
for inst in macros:
    master = inst.getMaster().getName()
    if master == OPERAND_MASTER:
        found = re.search(f"g_buffer{index}\\.g_operand{index}\\.g_half{index}", inst.getName())
        if found:
            operand_memories[tuple(int(group) for group in found.groups())] = inst
    elif master == RESULT_MASTER:
        found = re.search(f"g_merge{index}", inst.getName())
        if found:
            result_memories[int(found.group(1))] = inst
memories = list(operand_memories.values()) + list(result_memories.values())
check(len(operand_memories) == 8 and len(result_memories) == 4,
      f"{len(memories)} SRAMs: {len(operand_memories)} {OPERAND_MASTER} of 8 and {len(result_memories)} {RESULT_MASTER} of 4")
if not operand_memories or not result_memories:
    stop()


# Pins face east when every signal pin lies on the instance's east edge.
def pin_side(inst):
    boxes = [Area.of(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    box = inst.getBBox()
    if boxes and all(pin.xMax() == box.xMax() for pin in boxes):
        return "east"
    if boxes and all(pin.xMin() == box.xMin() for pin in boxes):
        return "west"
    return "mixed"


for kind, group, orientation in (("operand", operand_memories, "MY"), ("result", result_memories, None)):
    wrong = [f"{plain(inst.getName())} ({inst.getOrient()}, pins {pin_side(inst)})" for inst in group.values()
             if pin_side(inst) != "east" or (orientation and str(inst.getOrient()) != orientation)]
    check(not wrong, f"{len(group)} {kind} SRAMs {'mirrored (MY) ' if orientation else ''}with their pins facing east"
          f"{listed(wrong)}")

outside = [plain(inst.getName()) for inst in macros if not contains(core, inst.getBBox())]
overlapping = [f"{plain(first.getName())} and {plain(second.getName())}" for number, first in enumerate(macros)
               for second in macros[number + 1:] if overlap(first.getBBox(), second.getBBox())]
check(not outside and not overlapping,
      f"{len(memories)} SRAMs and {len(tiles)} tiles inside the core and apart{listed(outside + overlapping)}")

# The operand memories fill the west strip in two columns of four, B in the north half.
middle = (die.yMin() + die.yMax()) // 2
operand_columns = sorted({inst.getBBox().xMin() for inst in operand_memories.values()})
astray = [f"{plain(inst.getName())} ({box_text(inst.getBBox())})" for (buffer, operand, half), inst in operand_memories.items()
          if inst.getBBox().xMax() > array.xMin() or (inst.getBBox().yMin() < middle if operand else inst.getBBox().yMax() > middle)]
check(len(operand_columns) == 2 and not astray,
      f"operand SRAMs in {len(operand_columns)} columns of the west strip, B in the north half and A in the south"
      f"{listed(astray)}")

astray = [f"{plain(inst.getName())} ({box_text(inst.getBBox())})" for column, inst in result_memories.items()
          if not (0 <= column < 4 and columns[column] <= inst.getBBox().xMin()
                  and inst.getBBox().xMax() <= columns[column] + tile_width and inst.getBBox().yMax() <= array.yMin())]
check(len(result_memories) == 4 and not astray, f"a result SRAM below each tile column{listed(astray)}")

# Rows stop a halo short of every macro, and soft blockages keep placement out of the hold band along
# each SRAM's east side.
nearest = min(distance(row, inst.getBBox()) for row in row_boxes for inst in macros) if row_boxes else 0
check(row_boxes and nearest >= MACRO_HALO * dbu,
      f"{len(row_boxes)} rows at least {MACRO_HALO:.1f} um from every macro (nearest {microns(nearest):.2f} um)")

for kind, group, band in (("operand", operand_memories, OPERAND_HOLD_BAND), ("result", result_memories, RESULT_HOLD_BAND)):
    missing = []
    for inst in group.values():
        box = inst.getBBox()
        wanted = Area(box.xMax(), box.yMin(), box.xMax() + int(band * dbu), box.yMax())
        if not any(contains(blockage, wanted) for blockage in soft_blockages):
            missing.append(plain(inst.getName()))
    check(not missing, f"{len(group)} {kind} SRAMs with a {band:.0f} um hold band under a soft blockage on their east side"
          f"{listed(missing)}")

# PINS OF THE TOP
link_lowest = min((pin_box(ports[name]).yMin() for name in ports if name.startswith("link_") and pin_box(ports[name])),
                  default=die.yMin())
check(link_lowest > middle, f"link pins in the north half of the edges, the lowest at {microns(link_lowest):.2f} um "
      f"above the die's middle at {microns(middle):.2f} um")

clock = pin_box(ports["clk"]) if "clk" in ports else None
array_middle = (array.xMin() + array.xMax()) // 2
offset = abs((clock.xMin() + clock.xMax()) // 2 - array_middle) if clock else None
check(clock is not None and side_of(clock) == "south" and offset <= CLOCK_OFFSET_MAX * dbu,
      f"clk on the south edge below the array's middle, {microns(offset) if clock else 0:.3f} um off "
      f"(at most {CLOCK_OFFSET_MAX:.0f} um)")


# POWER LAYERS
# M8 and M9 carry the supply straps alone: no signal pin, special wire or routed wire of a signal net.
def wire_layers(wire):
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.TECH_VIA:
            found.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            found.add(decoder.getVia().getTopLayer().getName())
        elif decoder.getLayer() is not None:
            found.add(decoder.getLayer().getName())
        opcode = decoder.next()
    return found


for name in POWER_LAYERS:
    find_layer(name)
intruders = []
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    used = {shape_layer(sbox).getName() for swire in net.getSWires() for sbox in swire.getWires()}
    if net.getWire() is not None:
        routed += 1
        used |= wire_layers(net.getWire())
    if used & set(POWER_LAYERS):
        intruders.append(plain(net.getName()))
intruders += [plain(bterm.getName()) for bterm in signal_ports for bpin in bterm.getBPins() for box in bpin.getBoxes()
              if box.getTechLayer().getName() in POWER_LAYERS]
check(not intruders, f"no signal pin or wire on {' or '.join(POWER_LAYERS)} "
      f"({len(signal_ports)} signal pins, {routed} routed nets){listed(intruders)}")

# Straps are measured over the array as the largest step between neighbouring centres of one net,
# counting the array's sides, so a strap missing at either end counts too. A strap counts only where one
# shape crosses the whole array.
horizontal = {name: layers.findLayer(name).getDirection() == "HORIZONTAL" for name in POWER_LAYERS}
steps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for name in POWER_LAYERS:
        centres = set()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or sbox.getTechLayer().getName() != name:
                    continue
                if horizontal[name] and sbox.xMin() <= array.xMin() and sbox.xMax() >= array.xMax():
                    centres.add((sbox.yMin() + sbox.yMax()) // 2)
                elif not horizontal[name] and sbox.yMin() <= array.yMin() and sbox.yMax() >= array.yMax():
                    centres.add((sbox.xMin() + sbox.xMax()) // 2)
        low, high = (array.yMin(), array.yMax()) if horizontal[name] else (array.xMin(), array.xMax())
        inside = sorted(centre for centre in centres if low <= centre <= high)
        if inside:
            marks = [low] + inside + [high]
            steps[net.getName(), name] = (len(inside), max(second - first for first, second in zip(marks, marks[1:])))
wanted = [(net, name) for net in ("VDD", "VSS") for name in POWER_LAYERS]
absent = [f"{net} {name}" for net, name in wanted if (net, name) not in steps]
widest = max((step for _, step in steps.values()), default=0)
counts = ", ".join(f"{net} {name} {steps[net, name][0]}" for net, name in wanted if (net, name) in steps)
check(not absent and widest <= STRAP_PITCH_MAX * dbu,
      f"VDD and VSS straps on {' and '.join(POWER_LAYERS)} across the array at most {microns(widest):.2f} um apart "
      f"(at most {STRAP_PITCH_MAX:.0f} um; {counts}){listed(absent)}")
finish()
