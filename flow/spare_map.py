import csv
import sys

import klayout.db as db

from drawing import new_layout, save_picture

cells_path, picture_path = sys.argv[1:3]

styles = [("logic", "#d8d8d8"), ("macro", "#505a78"), ("spare", "#1f77b4"), ("diode", "#2ca02c"),
          ("used", "#d62728"), ("die", "#000000")]
layout, top, layers = new_layout("sld_decoder", styles)

# spares are drawn 8 um larger all round, so that a cluster shows at this scale
die = [0, 0, 0, 0]
with open(cells_path) as handle:
    for row in csv.DictReader(handle):
        box = db.Box(int(row["x1"]), int(row["y1"]), int(row["x2"]), int(row["y2"]))
        die = [min(die[0], box.left), min(die[1], box.bottom), max(die[2], box.right), max(die[3], box.top)]
        if row["group"] in ("spare", "diode", "used"):
            box = box.enlarged(8000, 8000)
        top.shapes(layers[row["group"]]).insert(box)
top.shapes(layers["die"]).insert(db.Box(*die))

save_picture(layout, "sld_decoder", styles, picture_path, 800, 400)
