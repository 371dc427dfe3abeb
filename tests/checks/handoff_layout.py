# Hand-off GDS read in KLayout

import json
import sys

import pya as db

# Layers of the kit: EdgeSeal, TopMetal2 pin and text, and the fill datatype of each metal
SEAL = (39, 0)
PIN = (134, 2)
TEXT = (134, 25)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL = 22

gds_path = globals().get("gds", "")
out_path = globals().get("out", "")
if not gds_path or not out_path:
    print("layout: no GDS or output given")
    sys.exit(1)

layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
top = tops[0]
result = {"tops": [cell.name for cell in tops], "dbu": layout.dbu}
box = top.dbbox()
result["bbox"] = [box.left, box.bottom, box.right, box.top]


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


result["seal_shapes"] = shapes(*SEAL).count()
result["fill_shapes"] = {name: shapes(layer, FILL).count() for name, layer in METALS.items()}

# Pin boxes and labels on TopMetal2 at the top level
pin_boxes = []
index = layout.find_layer(*PIN)
if index is not None:
    for shape in top.shapes(index).each():
        b = shape.dbbox()
        pin_boxes.append([round(b.left, 3), round(b.bottom, 3), round(b.right, 3), round(b.top, 3)])
result["pin_boxes"] = pin_boxes
labels = []
index = layout.find_layer(*TEXT)
if index is not None:
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        labels.append([text.string, round(text.x, 3), round(text.y, 3)])
result["labels"] = labels

with open(out_path, "w") as output:
    json.dump(result, output)
print(f"layout: read {gds_path}, top cell {top.name}")
