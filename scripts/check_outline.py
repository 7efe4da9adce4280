# usage: openroad -python -exit scripts/check_outline.py DATABASE [LEF...]
# DATABASE is the top's (spe) or the lane's floorplan (.odb, or .def with its LEF files)
import os
import sys

import odb

ASPECT = (1.0, 1.3)
UTILIZATION_PCT = (57.0, 59.0)
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

if len(sys.argv) < 2 or not all(os.path.isfile(path) for path in sys.argv[1:]):
    sys.exit(f"OUTLINE FAIL: missing input among {sys.argv[1:]}")
database = odb.dbDatabase.create()
if sys.argv[1].endswith(".def"):
    for lef in sys.argv[2:]:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), sys.argv[1])
else:
    odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu
corners = {(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()}
rectangle = corners == {(x, y) for x in (die.xMin(), die.xMax()) for y in (die.yMin(), die.yMax())}
aspect = max(width, height) / min(width, height)
print(f"{block.getName()}: die {width:.3f} x {height:.3f} um, {'a rectangle' if rectangle else 'not a rectangle'}, "
      f"aspect {aspect:.3f}")
passed = rectangle

if block.getName() == "spe":
    passed = passed and ASPECT[0] <= aspect <= ASPECT[1]
    print(f"aspect within {ASPECT[0]} to {ASPECT[1]}: {'yes' if passed else 'no'}")
elif block.getName() == "lane":
    area = 0.0
    unreplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL or master.isFiller() or master.getName().startswith("DECAP"):
            continue
        unreplaced += master.getName().startswith("DFF")
        area += master.getWidth() * master.getHeight() / dbu**2
    core = block.getCoreArea()
    utilization = 100.0 * area / (core.dx() * core.dy() / dbu**2)
    within = UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]
    print(f"lane: {area:.1f} um2 of cells in {core.dx() * core.dy() / dbu**2:.1f} um2 of core, "
          f"utilization {utilization:.2f}%, {'within' if within else 'outside'} {UTILIZATION_PCT[0]} to {UTILIZATION_PCT[1]}%")
    if unreplaced:
        print(f"lane: {unreplaced} flops are not scan flops, so this is not the scan-replaced floorplan")
    passed = passed and within and unreplaced == 0
else:
    print(f"OUTLINE FAIL: block {block.getName()} is neither spe nor lane")
    passed = False

print("OUTLINE PASS" if passed else "OUTLINE FAIL")
sys.exit(0 if passed else 1)
