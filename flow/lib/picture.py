# klayout -zz -r flow/lib/picture.py -rd gds=FILE -rd png=FILE
#   [-rd def=FILE] [-rd lefs="LEF ..."] [-rd wires="M6 M7"] [-rd size=PIXELS]
import glob
import os
import re
import struct
import sys
import zlib

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# cell kinds, coloured as in the placement picture
colours = {
    "filler": 0xe4e4e4,
    "logic": 0x9fd49f,
    "buffer": 0xf0a040,
    "flop": 0x4c7fb8,
    "gate": 0xe02020,
}
legend_names = {
    "logic": "logic",
    "buffer": "buffer",
    "flop": "register",
    "gate": "clock gate",
    "filler": "filler",
}
wire_colours = {"M2": 0xb8c4d4, "M3": 0xa0b0c4, "M4": 0xb8c4d4, "M5": 0xa0b0c4, "M6": 0xb8c4d4, "M7": 0x90a0b8}
macro_colour = 0xd7cbe8
macro_frame = 0x5a3f8c


def kind_of(name):
    if re.match(r"(FILLER|DECAP|TAPCELL)", name):
        return "filler"
    if re.match(r"(SDF|DFF|DHL|DLL)", name):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|INV|HB)", name):
        return "buffer"
    return "logic"


# Each kit cell gets its boundary on a layer of its kind, so that the cells
# draw as boxes through the whole hierarchy without their insides.
boundary = layout.find_layer(100, 0)
kinds = {kind: layout.layer(1000 + index, 0) for index, kind in enumerate(colours)}
blocks = []
for cell in layout.each_cell():
    if "_ASAP7_" in cell.name:
        box = cell.bbox_per_layer(boundary) if boundary is not None else cell.bbox()
        cell.shapes(kinds[kind_of(cell.name)]).insert(box)
    elif cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        blocks.append(cell.name)

# The GDS has no instance names, so the blocks' names and places come from
# the DEF beside it.
def_file = globals().get("def", os.path.splitext(gds)[0] + ".def")
placed = []
if blocks:
    if not os.path.exists(def_file):
        print("ERROR: %s holds blocks %s but there is no DEF %s to name them" % (gds, " ".join(sorted(blocks)), def_file))
        sys.exit(1)
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000
    with open(def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in blocks:
                name, macro, x, y, orientation = match.groups()
                placed.append((name, macro, int(x) / units, int(y) / units, orientation))
            if line.startswith("END COMPONENTS"):
                break
    if not placed:
        print("ERROR: %s places none of the blocks %s" % (def_file, " ".join(sorted(blocks))))
        sys.exit(1)

# a block's size comes from its layout, else from its LEF
platform = globals().get("platform", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
lefs = globals().get("lefs", "").split() or sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
for name in blocks:
    box = layout.cell(name).dbbox()
    if not box.empty():
        sizes[name] = (box.width(), box.height())

macro_layer = layout.layer(1100, 0)
backing_layer = layout.layer(1101, 0)
label_layer = layout.layer(1102, 0)
boxes = []
for name, macro, x, y, orientation in placed:
    if macro not in sizes:
        print("ERROR: no size for %s of %s" % (macro, name))
        sys.exit(1)
    width, height = sizes[macro]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    boxes.append((name, box))
    if layout.cell(macro).is_empty():
        top.shapes(macro_layer).insert(box)

# empty cells would draw as frames with their names
for name in blocks:
    if layout.cell(name).is_empty():
        layout.delete_cell(layout.cell(name).cell_index())

# outline, margin and a strip for the legend below
outline_layer = layout.find_layer(235, 0)
outline = top.dbbox_per_layer(outline_layer) if outline_layer is not None else top.dbbox()
pixels = int(globals().get("size", "1400"))
margin = 0.015 * max(outline.width(), outline.height())
strip = 0.03 * max(outline.width(), outline.height())
frame = pya.DBox(outline.left - margin, outline.bottom - margin - strip, outline.right + margin, outline.top + margin)
scale = max(frame.width(), frame.height()) / pixels
image_width = int(round(frame.width() / scale))
image_height = int(round(frame.height() / scale))

# Labels use the viewer's fixed font, 11 pixels a character, and wrap at the
# hierarchy dots. A block too narrow for that gets a turned label in the
# stick font, drawn twice one pixel apart to make it bold.
advance = 11
line_height = 18


def put(text, x, y, rotation=pya.DTrans.R0, font=0, size=0.0, align=pya.HAlign.HAlignCenter):
    shape = pya.DText(text, pya.DTrans(rotation, pya.DVector(x, y)))
    shape.font = font
    shape.size = size
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(shape)


for name, box in boxes:
    centre = box.center()
    parts = name.split(".")
    wrapped = [part + "." for part in parts[:-1]] + [parts[-1]]
    lines = None
    for candidate in ([name], wrapped):
        width = max(len(line) for line in candidate) * advance + 8
        height = len(candidate) * line_height + 4
        if width * scale <= box.width() and height * scale <= box.height():
            lines = candidate
            break
    if lines:
        for index, line in enumerate(lines):
            put(line, centre.x, centre.y + ((len(lines) - 1) / 2 - index) * line_height * scale)
    else:
        size = 13 * scale
        width = 20
        height = 0.86 * 13 * len(name) + 8
        for offset in (0, scale):
            put(name, centre.x + offset, centre.y, pya.DTrans.R90, 3, size)
    top.shapes(backing_layer).insert(pya.DBox(centre.x - width * scale / 2, centre.y - height * scale / 2, centre.x + width * scale / 2, centre.y + height * scale / 2))

# which wires show
signal = []
for index in range(2, 8):
    layer = layout.find_layer(10 * index, 0)
    if layer is not None and not top.bbox_per_layer(layer).empty():
        signal.append("M%d" % index)
wires = globals().get("wires", " ".join(signal[-2:])).split()

# legend
x = outline.left
y = outline.bottom - margin - strip / 2
title = "%s  %.1f x %.1f um" % (top.name, outline.width(), outline.height())
put(title, x, y, align=pya.HAlign.HAlignLeft)
x += (len(title) + 3) * advance * scale
entries = [(kinds[kind], legend_names[kind]) for kind in ["logic", "buffer", "flop", "gate", "filler"]]
if not top.bbox_per_layer(macro_layer).empty():
    entries.append((macro_layer, "SRAM"))
for layer, text in entries:
    top.shapes(layer).insert(pya.DBox(x, y - 5 * scale, x + 16 * scale, y + 5 * scale))
    put(text, x + 22 * scale, y, align=pya.HAlign.HAlignLeft)
    x += (len(text) * advance + 36) * scale
for name in wires:
    wire_layer = layout.find_layer(10 * int(name[1:]), 0)
    top.shapes(wire_layer).insert(pya.DBox(x, y - 0.5 * scale, x + 16 * scale, y + 0.5 * scale))
    x += 20 * scale
if wires:
    put(" ".join(wires) + " wires", x + 2 * scale, y, align=pya.HAlign.HAlignLeft)

# Layers draw in order, the last on top. Wires lie under the cells and the
# blocks, so that they show only in the gaps and never hide the placement.
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("default-font-size", "2")
view.set_config("apply-text-trans", "true")
view.clear_layers()


def draw(layer, fill, frame_colour=None, dither=0, width=1):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "%d/%d" % (info.layer, info.datatype)
    properties.fill_color = fill
    properties.frame_color = fill if frame_colour is None else frame_colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


draw(kinds["filler"], colours["filler"])
for name in wires:
    draw(layout.find_layer(10 * int(name[1:]), 0), wire_colours[name], dither=1)
draw(macro_layer, macro_colour, macro_frame, width=2)

# cells get a darker edge where a row (0.27 um) is four pixels or more
edged = 0.27 / scale >= 4
for kind in ["logic", "buffer", "flop", "gate"]:
    colour = colours[kind]
    edge = sum(int(((colour >> shift) & 0xff) * 0.7) << shift for shift in (0, 8, 16))
    draw(kinds[kind], colour, edge if edged else colour)

if outline_layer is not None:
    draw(outline_layer, 0x000000, dither=1, width=2)
draw(backing_layer, 0xffffff)
draw(label_layer, 0x000000, width=0)
view.max_hier()
image = view.get_pixels_with_options(image_width, image_height, 0, 1, 0, frame)

# An indexed PNG is a third of the size of the viewer's own, as the
# picture has only a dozen colours.
palette = {}
rows = bytearray()
for row in range(image_height):
    rows.append(0)
    for column in range(image_width):
        colour = image.pixel(column, row) & 0xffffff
        rows.append(palette.setdefault(colour, len(palette)) & 0xff)
if len(palette) > 256:
    image.write_png(png)
else:
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", image_width, image_height, 8, 3, 0, 0, 0)
    colours_table = b"".join(struct.pack(">I", colour)[1:] for colour in palette)
    with open(png, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours_table) + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b""))
print("%s %d x %d pixels, %.3f um a pixel, wires %s, %d labels, %d colours" % (png, image_width, image_height, scale, " ".join(wires) or "none", len(boxes), len(palette)))
