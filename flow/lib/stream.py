# klayout -zz -r flow/lib/stream.py -rd design=NAME -rd routed=FILE -rd gds=FILE -rd platform=DIR
#   [-rd macros="LEF ..."] [-rd blocks="GDS ..."] [-rd abstract="NAME ..."]
# Streams the routed DEF with the kit's layer map and puts the kit's cell
# layouts under its instances, and each hardened block's own GDS under its.
# The kit's SRAMs have no layout and stay empty, as the names in abstract.
import glob
import os
import sys

import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_lefs = globals().get("macros", "").split()
block_gds = globals().get("blocks", "").split()
empty = set(globals().get("abstract", "").split())
lefs += macro_lefs
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)
top_index = layout.cell(design).cell_index()

# Cells from the LEFs hold only pins and outlines; clear them so that the
# kit's GDS fills them in. Vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ["L", "R", "SL"]:
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % name))

# A block's GDS holds the kit's cells again, and its own cell replaces the
# abstract that the DEF left.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block in block_gds:
    layout.read(block, block_options)

# only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in empty:
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
result.write(gds)
print("cells %d, errors %d" % (result.cells(), errors))
sys.exit(1 if errors else 0)
