# ------------------------------------------------------------------
# routed_image.py : pictures of the routed and filled layout
# ------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

if len(sys.argv) not in (3, 6):
    sys.exit("usage: routed_image.py GDS PNG [DEF PLATFORM_DIR PNG]")
gds, out = sys.argv[1:3]

# Metal layers only, the upper ones on top, as numbered in the stack's
# layer map
LAYERS = [
    ("M2", 20, 0x2f6fd6), ("M3", 30, 0x2ca05a), ("M4", 40, 0xd89b2b),
    ("M5", 50, 0xc8372d), ("M6", 60, 0x8e44ad), ("M7", 70, 0x00a3a3),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.max_hier()
view.clear_layers()
for name, number, colour in LAYERS:
    found = layout.find_layer(number, 0)
    if found is None:
        sys.exit(f"routed_image: no {name} ({number}/0) in {gds}")
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.update_content()
view.zoom_fit()
view.save_image(out, 1600, 1324)
print(f"routed_image: {out}")

if len(sys.argv) == 3:
    sys.exit(0)

# ------------------------------------------------------------------
# Cells, SRAMs and signal wires from the DEF
# ------------------------------------------------------------------

def_path, platform_dir, cells_out = sys.argv[3:6]


def read_list(path):
    with open(path) as handle:
        return handle.read().split()


macro_lefs = read_list(f"{platform_dir}/macros.lefs")
macro_names = set()
for lef in macro_lefs:
    with open(lef) as handle:
        macro_names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

# Every LEF macro names a FOREIGN cell, which the reader would leave
# empty, so each cell is built from its LEF geometry. Supply wires
# (SPECIALNETS) go to datatype 1 and are left out of the picture.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform_dir}/tech7.lef"] + read_list(f"{platform_dir}/cells.lefs") + macro_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_routing = True
config.routing_suffix = ""
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_suffix = ".SPNET"
config.special_routing_datatype = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = 1
for switch in ("produce_via_geometry", "produce_pins", "produce_lef_pins", "produce_obstructions",
               "produce_blockages", "produce_fills", "produce_labels", "produce_lef_labels",
               "produce_placement_blockages", "produce_regions"):
    setattr(config, switch, False)
options.lefdef_config = config

source = db.Layout()
source.read(def_path, options)
design = source.top_cell()
outline = source.find_layer("OUTLINE")
if outline is None:
    sys.exit(f"routed_image: no cell outlines from {def_path}")
die = design.dbbox(outline)

picture = db.Layout()
picture.dbu = source.dbu
top = picture.create_cell("cells")
cell_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
label_layer = picture.layer(3, 0)
die_layer = picture.layer(4, 0)
wire_layers = {name: picture.layer(number, 0) for name, number, _ in LAYERS}
top.shapes(die_layer).insert(die)

glyphs = db.TextGenerator.default_generator()


def label(line, centre, height):
    region = glyphs.text(line, picture.dbu, height / (glyphs.height() * glyphs.dbu()))
    middle = region.bbox().center()
    target = db.DPoint(centre.x, centre.y).to_itype(picture.dbu)
    top.shapes(label_layer).insert(region.moved(target - middle))

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Node SRAMs are named by subset and engine, rule SRAMs by subset and
# rule slice
NAMES = [
    (r"u_subset(\d+)\.g_engine\[(\d+)\]\..*u_macro$", "S{}|node {}"),
    (r"u_subset(\d+)\.u_bucket\.g_rule\[(\d+)\]\..*u_macro$", "S{}|rule {}"),
]

cells = db.Region()
placed = 0
macros = 0
for instance in design.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    master = instance.cell.name
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = instance.dbbox(outline)
    if master not in macro_names:
        cells.insert(instance.bbox(outline))
        placed += 1
        continue
    top.shapes(macro_layer).insert(box)
    macros += 1
    plain = name.replace("\\", "")
    lines = [master]
    for pattern, form in NAMES:
        found = re.match(pattern, plain)
        if found:
            lines = form.format(*found.groups()).split("|")
    for row, line in enumerate(lines):
        centre = box.center() + db.DVector(0, 4.0 * ((len(lines) - 1) / 2 - row))
        label(line, centre, 2.8)
if placed == 0 or macros == 0:
    sys.exit(f"routed_image: {placed} cells and {macros} SRAMs in {def_path}")
top.shapes(cell_layer).insert(cells.merged())

# ------------------------------------------------------------------
# Signal wires
# ------------------------------------------------------------------

wires = 0
for name, _, _ in LAYERS:
    signal = source.find_layer(name)
    if signal is None:
        sys.exit(f"routed_image: no {name} signal routing in {def_path}")
    top.shapes(wire_layers[name]).insert(design.shapes(signal))
    wires += design.shapes(signal).size()

# ------------------------------------------------------------------
# Key below the die
# ------------------------------------------------------------------

KEY = [("cells", cell_layer)] + [(name, wire_layers[name]) for name, _, _ in LAYERS] + [("SRAM", macro_layer)]
pitch = die.width() / len(KEY)
for position, (name, layer) in enumerate(KEY):
    left = die.left + pitch * position + 4.0
    top.shapes(layer).insert(db.DBox(left, die.bottom - 9.0, left + 8.0, die.bottom - 4.0))
    label(name, db.DPoint(left + 11.0 + 1.2 * len(name), die.bottom - 6.5), 3.4)

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# Each group is drawn alone in black and read back as its coverage of
# every pixel, then laid over the groups below it in its own colour and
# opacity, so that the cells still show under the dense signal layers.
cells_view = lay.LayoutView()
cells_view.set_config("background-color", "#ffffff")
cells_view.set_config("grid-visible", "false")
cells_index = cells_view.show_layout(picture, False)
cells_view.max_hier()
frame = db.DBox(die.left - 2.0, die.bottom - 12.0, die.right + 2.0, die.top + 2.0)
width = 1600
height = round(width * frame.height() / frame.width())


def coverage(layer, hollow=False):
    cells_view.clear_layers()
    info = picture.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{cells_index + 1}"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 1 if hollow else 0
    node.width = 4 if hollow else 1
    cells_view.insert_layer(cells_view.end_layers(), node)
    pixels = cells_view.get_pixels_with_options(width, height, 1, 2, 0, frame)
    red = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint8, offset=8).reshape(height, width, 4)[:, :, 2]
    return 1.0 - red / 255.0


image = numpy.ones((height, width, 3))


def lay_over(mask, colour, opacity):
    paint = numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]) / 255.0
    alpha = (mask * opacity)[:, :, None]
    image[:] = image * (1.0 - alpha) + paint * alpha


# The lower layers are drawn lighter, because they lie mostly over the
# cells and would hide them.
OPACITY = {"M2": 0.35, "M3": 0.35, "M4": 0.6, "M5": 0.8, "M6": 0.8, "M7": 0.9}
lay_over(coverage(cell_layer), 0x8f96a3, 1.0)
for name, _, colour in LAYERS:
    lay_over(coverage(wire_layers[name]), colour, OPACITY[name])
lay_over(coverage(macro_layer), 0xf2f0e6, 1.0)
lay_over(coverage(macro_layer, True), 0x303030, 1.0)
lay_over(coverage(label_layer), 0x303030, 1.0)
lay_over(coverage(die_layer, True), 0x000000, 1.0)

# Colours are rounded to 32 levels a channel, which keeps the PNG near
# 1 MB without a visible change.
pixels = numpy.empty((height, width, 4), dtype=numpy.uint8)
pixels[:, :, 2::-1] = numpy.round(numpy.round(image * 31.0) * 255.0 / 31.0)
pixels[:, :, 3] = 255
header = numpy.array([width, height], dtype="<u4").tobytes()
lay.PixelBuffer.from_bytes(header + pixels.tobytes()).write_png(cells_out)
print(f"routed_image: {cells_out}, {placed} cells, {macros} SRAMs, {wires} signal wires")
