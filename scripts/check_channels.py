# usage: openroad -python -exit scripts/check_channels.py DATABASE [LEF...]
# DATABASE is the top's (.odb, or .def with its LEF files)
import os
import sys

import odb

LIMIT_UM = 12.0

if len(sys.argv) < 2 or not all(os.path.isfile(path) for path in sys.argv[1:]):
    sys.exit(f"CHANNELS FAIL: missing input among {sys.argv[1:]}")
database = odb.dbDatabase.create()
if sys.argv[1].endswith(".def"):
    for lef in sys.argv[2:]:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), sys.argv[1])
else:
    odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

tiles = []
for index in range(8):
    inst = block.findInst(f"u_lane_{index}")
    if inst is None or not inst.isPlaced():
        sys.exit(f"CHANNELS FAIL: u_lane_{index} is missing or not placed")
    box = inst.getBBox()
    tiles.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, index))

# two columns of four, west column first, each from south to north
tiles.sort(key=lambda tile: tile[0] + tile[2])
columns = [sorted(tiles[:4], key=lambda tile: tile[1]), sorted(tiles[4:], key=lambda tile: tile[1])]
gaps = []
for row in range(4):
    west, east = columns[0][row], columns[1][row]
    if min(west[3], east[3]) <= max(west[1], east[1]):
        sys.exit(f"CHANNELS FAIL: u_lane_{west[4]} and u_lane_{east[4]} are not in one row of a 2 x 4 array")
    gaps.append((f"row {row}, u_lane_{west[4]} to u_lane_{east[4]}", east[0] - west[2]))
for side, column in zip(("west", "east"), columns):
    for row in range(3):
        south, north = column[row], column[row + 1]
        gaps.append((f"{side} column, u_lane_{south[4]} to u_lane_{north[4]}", north[1] - south[3]))

passed = True
for label, gap in gaps:
    good = 0.0 <= gap <= LIMIT_UM
    passed = passed and good
    print(f"{label}: {gap:.3f} um{'' if good else ' (outside 0 to 12 um)'}")
print(f"widest channel {max(gap for label, gap in gaps):.3f} um, limit {LIMIT_UM:.0f} um")
print("CHANNELS PASS" if passed else "CHANNELS FAIL")
sys.exit(0 if passed else 1)
