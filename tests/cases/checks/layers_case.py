#!/usr/bin/env python3
# ------------------------------------------------------------------
# layers_case.py : clean and faulty layouts for check_layers.py
# ------------------------------------------------------------------
"""Usage: $PYTHON_EXE layers_case.py OUT_DIR

Writes three layouts for check_layers.py: layers_clean.gds, which must
pass, layers_above.gds, which must fail on its one M8 shape alone, and
layers_reserved.gds, which must fail on its one block wire on M7 track 2
alone.
"""

import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
text = open(os.path.join(KIT, "KLayout", "asap7.lyt")).read()
layer_map = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}

PITCH  = 0.064
OFFSET = 0.016
PERIOD = 12


def centre(track):
    return OFFSET + PITCH * track


def vertical(cell, layout, name, track, width, bottom=1.0, top=9.0):
    layer = layout.layer(*layer_map[name])
    cell.shapes(layer).insert(db.DBox(centre(track) - width / 2, bottom, centre(track) + width / 2, top))


def outline(layout):
    top = layout.create_cell("block")
    top.shapes(layout.layer(*layer_map["DIEAREA"])).insert(db.DBox(0, 0, 12.288, 10.0))
    strap = layout.create_cell("strap")
    vertical(strap, layout, "M7", 0, 0.288, 0.0, 10.0)
    return top, strap


# ------------------------------------------------------------------
# Clean: legal neighbours of every reserved band
# ------------------------------------------------------------------

def clean():
    layout = db.Layout()
    layout.dbu = 0.00025
    top, strap = outline(layout)
    for period in (0, 2):
        for track in (7, 8):
            offset = centre(PERIOD * period + track) - centre(0)
            top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(offset, 0)))
    for track in (4, 11, 16, 23, 28):
        vertical(top, layout, "M7", track, 0.032)
    vertical(top, layout, "M7.PIN", 35, 0.032, 9.5, 10.0)
    vertical(top, layout, "M6", 2, 0.288)
    return layout, top


layout, top = clean()
layout.write(os.path.join(sys.argv[1], "layers_clean.gds"))

# ------------------------------------------------------------------
# Faulty: one M8 shape
# ------------------------------------------------------------------

layout, top = clean()
top.shapes(layout.layer(*layer_map["M8"])).insert(db.DBox(1.0, 1.0, 2.0, 2.0))
layout.write(os.path.join(sys.argv[1], "layers_above.gds"))

# ------------------------------------------------------------------
# Faulty: one block wire on a reserved track
# ------------------------------------------------------------------

layout, top = clean()
vertical(top, layout, "M7", 2, 0.032)
layout.write(os.path.join(sys.argv[1], "layers_reserved.gds"))
