# Spare clusters over the placed block, as a PNG
# Usage: openroad -python -exit -no_splash scripts/spare_picture.py DATABASE PICTURE.png [--width 1600]
import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

SPARE_NAME = re.compile(r"(spare_x\d+_y\d+)_")
COLOURS = {"cells": 0xd4d4d4, "macros": 0x505050, "clusters": 0xd62728, "marks": 0xd62728, "outline": 0x000000}


def fail(message):
    print(f"spare_picture: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(prog="spare_picture.py")
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# Database
if not os.path.isfile(arguments.database):
    fail(f"missing input {arguments.database}")
with open(arguments.database, "rb") as handle:
    if handle.read(8) != b"EHTABDAN":
        fail(f"{arguments.database}: not an OpenDB database")
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.database) is None or database.getChip() is None:
    fail(f"{arguments.database}: no block")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# Shapes
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell(block.getName())
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(COLOURS)}


def box_of(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


die = block.getDieArea()
top.shapes(layers["outline"]).insert(box_of(die))
top.shapes(layers["outline"]).insert(box_of(block.getCoreArea()))
clusters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    match = SPARE_NAME.match(inst.getName())
    if master.isBlock():
        top.shapes(layers["macros"]).insert(box_of(inst.getBBox()))
    elif match:
        clusters[match.group(1)] = clusters.get(match.group(1), kdb.Box()) + box_of(inst.getBBox())
    elif master.getType() == "CORE" and not re.search(r"_(fill|decap)_", master.getName()):
        top.shapes(layers["cells"]).insert(box_of(inst.getBBox()))
if not clusters:
    fail(f"{arguments.database} holds no spare cells")

# A cluster is a few pixels wide at this scale, so each one also gets a ring of 24 um around it.
ring = round(24 * micron)
for box in clusters.values():
    top.shapes(layers["clusters"]).insert(box)
    outer = kdb.Region(box.enlarged(ring, ring)) - kdb.Region(box.enlarged(ring - round(6 * micron)))
    top.shapes(layers["marks"]).insert(outer)

# Picture
view = klay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name(block.getName())
for name, colour in COLOURS.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(name) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
frame = box_of(die).enlarged(round(10 * micron), round(10 * micron)).to_dtype(layout.dbu)
height = max(1, round(arguments.width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image(arguments.picture, arguments.width, height)
print(f"spare_picture: {len(clusters)} clusters of {arguments.database} drawn to {arguments.picture}")
