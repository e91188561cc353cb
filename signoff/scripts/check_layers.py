#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_layers.py : no metal above M7, reserved M7 tracks free
# ------------------------------------------------------------------
"""Usage: $PYTHON_EXE check_layers.py GDS --lyt STACK_LYT --lef TECH_LEF [--top CELL] [--kit-lyt FILE]

STACK_LYT is the seven-metal technology that streamed the GDS, and the
kit's layer map gives the numbers of the removed layers, which STACK_LYT
no longer names. Exit 0 when the GDS is clean, 1 on any shape found, 2
when it can't run. 'make -f signoff/checks.mk check-layers-bad' runs it
on small bad layouts.
"""

import argparse
import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------
# Reserved tracks and removed layers
# ------------------------------------------------------------------

REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9")
TRACK_LAYER    = "M7"
TRACK_PITCH    = 0.064
TRACK_OFFSET   = 0.016
TRACK_WIDTH    = 0.032
TRACK_PERIOD   = 12
RESERVED       = range(0, 4)
OUTLINE_LAYER  = "DIEAREA"
LISTED         = 20

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def fail(message):
    print(f"check_layers: ERROR: {message}")
    sys.exit(2)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def read_layer_map(path):
    text = read_text(path, "layer map")
    names = {}
    for entries in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", entries):
            names[name] = (int(layer), int(datatype))
    if not names:
        fail(f"no layer map in {path}")
    return names


def read_spacing(path, layer):
    """The minimum spacing and the width table rows of a LEF routing layer."""
    text = read_text(path, "technology LEF")
    found = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.S | re.M)
    if not found:
        fail(f"no LAYER {layer} in {path}")
    body = found.group(1)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)\s*;", body, re.M)
    if not pitch or abs(float(pitch.group(1)) - TRACK_PITCH) > 1e-9:
        fail(f"{layer} pitch in {path} is not {TRACK_PITCH:g} um")
    minimum = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    if not minimum:
        fail(f"no SPACING for {layer} in {path}")
    rows = [(0.0, float(minimum.group(1)))]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if table:
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
            values = [float(value) for value in row.split()]
            rows.append((values[0], max(values[1:])))
    return sorted(rows)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Geometry above M7 and on the reserved M7 tracks.")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell (default: the only top cell)")
parser.add_argument("--lyt", required=True, help="the seven-metal technology that streamed the GDS")
parser.add_argument("--kit-lyt", default=os.path.join(KIT, "KLayout", "asap7.lyt"))
parser.add_argument("--lef", required=True, help="the seven-metal technology LEF")
arguments = parser.parse_args()

for path in (arguments.gds, arguments.lyt, arguments.kit_lyt, arguments.lef):
    if not os.path.isfile(path):
        fail(f"{path} not found")

layer_map = read_layer_map(arguments.lyt)
kit_map = read_layer_map(arguments.kit_lyt)
spacing_rows = read_spacing(arguments.lef, TRACK_LAYER)

# ------------------------------------------------------------------
# Layer numbers
# ------------------------------------------------------------------

# The stream map must be the kit's map with the removed layers taken out,
# so that the kit's numbers of those layers are free in the GDS.
for name in (TRACK_LAYER, OUTLINE_LAYER):
    if name not in layer_map:
        fail(f"{name} is not in the layer map {arguments.lyt}")
for name, pair in sorted(layer_map.items()):
    if name.split(".")[0] in REMOVED_LAYERS:
        fail(f"{arguments.lyt} still maps the removed layer {name}")
    if kit_map.get(name) != pair:
        fail(f"{arguments.lyt} maps {name} to {pair[0]}/{pair[1]}, the kit's map to {kit_map.get(name)}")

removed_numbers = {}
for name, (layer, datatype) in kit_map.items():
    if name.split(".")[0] in REMOVED_LAYERS:
        removed_numbers[layer] = name.split(".")[0]
for name in REMOVED_LAYERS:
    if name not in removed_numbers.values():
        fail(f"{name} is not in the kit's layer map {arguments.kit_lyt}")
for name, (layer, datatype) in layer_map.items():
    if layer in removed_numbers:
        fail(f"{arguments.lyt} puts {name} on layer {layer}, which is {removed_numbers[layer]} in the kit")

# KLayout reads a GDS cut short without an error, so the file must end in
# its ENDLIB record, which may be followed by zero padding only.
with open(arguments.gds, "rb") as handle:
    handle.seek(max(0, os.path.getsize(arguments.gds) - 65536))
    tail = handle.read()
end = tail.rfind(b"\x00\x04\x04\x00")
if end < 0 or tail[end + 4:].strip(b"\0"):
    fail(f"{arguments.gds} does not end in an ENDLIB record: the file is cut short or not a GDS")

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
dbu = layout.dbu

if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
else:
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells: name one with --top")
    top = layout.cell(tops[0])


def numbers_of(base):
    """Every (layer, datatype) that the stream map gives this layer: drawing, pin and label."""
    return {pair for name, pair in layer_map.items() if name.split(".")[0] == base}


def purpose(info):
    for name, pair in list(layer_map.items()) + list(kit_map.items()):
        if pair == (info.layer, info.datatype):
            return name
    return f"{info.layer}/{info.datatype}"


def kind(shape):
    if shape.is_text():
        return "text"
    if shape.is_box():
        return "box"
    if shape.is_path():
        return "path"
    return "polygon"


# ------------------------------------------------------------------
# Die outline
# ------------------------------------------------------------------

# Tracks count from the outline's lower-left corner, so the die area must
# be in the GDS. The top cell's bounding box is not used in its place,
# because a pin or a strap end can lie on or past the die edge.
outline_index = layout.find_layer(*layer_map[OUTLINE_LAYER])
outline = db.Box() if outline_index is None else top.bbox_per_layer(outline_index)
if outline.empty():
    fail(f"no {OUTLINE_LAYER} outline in {top.name}")
print(f"check_layers: {arguments.gds} cell {top.name}, outline "
      f"({outline.left * dbu:.3f} {outline.bottom * dbu:.3f}) ({outline.right * dbu:.3f} {outline.top * dbu:.3f})")
print(f"check_layers: layer map {arguments.lyt}, removed layers by the kit's map {arguments.kit_lyt}")

# The kit has no layout for some macros (the SRAMs), which stay empty
# cells, so only their abstracts can show what they hold.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
if empty:
    print(f"check_layers: empty cells, not checked: {' '.join(empty)}")

# ------------------------------------------------------------------
# Layers above M7
# ------------------------------------------------------------------

counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in removed_numbers:
        continue
    base = removed_numbers[info.layer]
    label = purpose(info)
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        key = (base, label, kind(shapes.shape()))
        counts[key] = counts.get(key, 0) + 1
        shapes.next()

print()
print(f"{'layer':<6} {'purpose':<12} {'kind':<8} {'shapes':>8}")
for name in REMOVED_LAYERS:
    found = {key: count for key, count in counts.items() if key[0] == name}
    if not found:
        print(f"{name:<6} {'all':<12} {'all':<8} {0:>8}")
    for (base, label, shape_kind), count in sorted(found.items()):
        print(f"{base:<6} {label:<12} {shape_kind:<8} {count:>8}")
above_total = sum(counts.values())

# ------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------

pitch = round(TRACK_PITCH / dbu)
period = pitch * TRACK_PERIOD
half = round(TRACK_WIDTH / dbu) // 2
first = outline.left + round(TRACK_OFFSET / dbu) + pitch * RESERVED[0] - half
last = outline.left + round(TRACK_OFFSET / dbu) + pitch * RESERVED[-1] + half


def spacing(width):
    """Spacing to a minimum-width wire, by the wider shape's row of the table."""
    wider = max(width, TRACK_WIDTH)
    value = spacing_rows[0][1]
    for threshold, row_value in spacing_rows:
        if wider >= threshold - 1e-9:
            value = row_value
    return round(value / dbu)


def keep_out(box):
    """The reserved bands near this shape, each widened by the spacing that the shape needs."""
    margin = spacing(min(box.width(), box.height()) * dbu)
    bands = []
    for number in range((box.left - margin - last) // period, (box.right + margin - first) // period + 2):
        low = first + number * period - margin
        high = last + number * period + margin
        if low < box.right and high > box.left:
            bands.append(db.Box(low, box.bottom, high, box.top))
    return bands


def on_reserved(shape, transform):
    if shape.is_box():
        return bool(keep_out(shape.box.transformed(transform)))
    polygon = db.Region(shape.polygon.transformed(transform))
    bands = db.Region()
    for band in keep_out(polygon.bbox()):
        bands.insert(band)
    return not (polygon & bands).is_empty()


# Every datatype on the M7 layer number counts, not only those in the map.
track_layer_numbers = {layer for layer, datatype in numbers_of(TRACK_LAYER)}
reserved_counts = {}
read_counts = {}
examples = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in track_layer_numbers:
        continue
    label = purpose(info)
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        if not shape.is_text():
            read_counts[label] = read_counts.get(label, 0) + 1
        if not shape.is_text() and on_reserved(shape, shapes.trans()):
            origin = "top" if shapes.cell_index() == top.cell_index() else layout.cell(shapes.cell_index()).name
            key = (label, kind(shape), origin)
            reserved_counts[key] = reserved_counts.get(key, 0) + 1
            if len(examples) < LISTED:
                box = shape.bbox().transformed(shapes.trans())
                examples.append(f"  {key[0]} {key[1]} in {origin}: ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) "
                                f"({box.right * dbu:.3f} {box.top * dbu:.3f})")
        shapes.next()

print()
print(f"{'M7 reserved':<12} {'kind':<8} {'cell':<24} {'shapes':>8}")
if not reserved_counts:
    print(f"{TRACK_LAYER:<12} {'all':<8} {'all':<24} {0:>8}")
for (layer, shape_kind, origin), count in sorted(reserved_counts.items()):
    print(f"{layer:<12} {shape_kind:<8} {origin:<24} {count:>8}")
for line in examples:
    print(line)
reserved_total = sum(reserved_counts.values())

# The block's grid is on M7, so a GDS without M7 shapes is read with the
# wrong layer numbers.
if not read_counts:
    fail(f"no {TRACK_LAYER} shape in {top.name}: the layer map does not match the GDS")

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

print()
rules = ", ".join(f"{value:g} um from width {threshold:g}" for threshold, value in sorted(set(spacing_rows)))
print(f"check_layers: {TRACK_LAYER} tracks {RESERVED[0]} to {RESERVED[-1]} of every {TRACK_PERIOD} reserved, "
      f"pitch {TRACK_PITCH:g} um, spacing {rules}")
print(f"check_layers: {TRACK_LAYER} shapes read: "
      + ", ".join(f"{count} {label}" for label, count in sorted(read_counts.items())))
print(f"check_layers: {above_total} shapes above M7, {reserved_total} shapes on reserved M7 tracks")
if above_total or reserved_total:
    print("check_layers: FAIL")
    sys.exit(1)
print("check_layers: PASS")
