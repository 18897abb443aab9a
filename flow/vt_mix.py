import argparse
import collections
import re
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser(description="SLVT share of the standard cells, by level and for the whole macro")
parser.add_argument("--tile", required=True, help="the tile's final database")
parser.add_argument("--top", required=True, help="the top's final database")
parser.add_argument("--copies", type=int, default=16, help="tile instances in the top")
parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share in percent")
args = parser.parse_args()

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
cell_name = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"vt-mix: FAIL {message}")
    sys.exit(1)


# CELL CLASSES
# Logic cells are every standard cell with a Liberty function, clock buffers, clock gates, tie and hold
# cells included. Tap, fill and decap cells carry a Vt in their names too, but switch nothing, so they
# are counted apart and left out of the share. Macros (the tile and the SRAMs) are not standard cells.
def kind_of(master):
    name = master.getName()
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if master.getType() == "CORE_SPACER":
        return "decap" if name.startswith("DECAP") else "fill"
    if master.isBlock():
        return "macro"
    return "logic"


def count(path):
    if not Path(path).is_file():
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    counts = collections.Counter()
    foreign = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        found = cell_name.match(master.getName())
        if kind == "macro":
            counts["macro", master.getName()] += 1
        elif found:
            counts[kind, VT_NAMES[found.group(2)]] += 1
        else:
            foreign[master.getName()] += 1
    if foreign:
        fail(f"{path}: standard cells of no ASAP7 Vt library: {', '.join(sorted(foreign)[:6])}")
    if not any(kind == "logic" for kind, _ in counts):
        fail(f"{path}: no logic cells")
    return block.getName(), counts


def logic_share(counts):
    total = sum(counts["logic", vt] for vt in VT_NAMES.values())
    return total, 100 * counts["logic", "SLVT"] / total


tile_name, tile = count(args.tile)
top_name, top = count(args.top)
tile_copies = top["macro", tile_name]
if tile_copies != args.copies:
    fail(f"{args.top} holds {tile_copies} instances of {tile_name}, expected {args.copies}")

whole = collections.Counter()
for key, value in tile.items():
    whole[key] += args.copies * value
for key, value in top.items():
    if key != ("macro", tile_name):
        whole[key] += value

# REPORT
levels = [(f"{tile_name} (one copy)", tile), (f"{top_name} own cells", top),
          (f"whole macro ({args.copies} tiles and the top)", whole)]
print(f"databases: {args.tile}, {args.top}")
print("Counted: logic cells (clock tree, clock gates, tie and hold cells included).")
print("Listed apart and not counted: tap, fill and decap cells.\n")
print(f"{'level':<40}{'logic':>9}{'LVT':>9}{'RVT':>9}{'SLVT':>9}{'SLVT %':>9}")
failures = []
for label, counts in levels:
    total, share = logic_share(counts)
    print(f"{label:<40}{total:>9}" + "".join(f"{counts['logic', vt]:>9}" for vt in VT_NAMES.values()) + f"{share:>9.1f}")
    if share > args.max_slvt:
        failures.append(f"{label} {share:.1f}%")

print(f"\n{'not counted':<40}{'cells':>9}{'LVT':>9}{'RVT':>9}{'SLVT':>9}")
for label, counts in levels:
    for kind in ("tap", "fill", "decap"):
        cells = [counts[kind, vt] for vt in VT_NAMES.values()]
        print(f"{label + ', ' + kind:<40}{sum(cells):>9}" + "".join(f"{cell:>9}" for cell in cells))
print(f"\nlimit: SLVT at most {args.max_slvt:g}% of the logic cells at each level and overall")

if failures:
    print(f"vt-mix: FAIL SLVT share above {args.max_slvt:g}%: {', '.join(failures)}")
    sys.exit(1)
print("vt-mix: PASS")
