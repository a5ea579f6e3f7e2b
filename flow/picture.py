import csv
import sys

import klayout.db as db

from drawing import new_layout, save_picture

instances_path, picture_path = sys.argv[1:3]

# registers are coloured by their unit; logic and buffers carry no unit name
units = [
    ("u_input", "#1f77b4"),
    ("g_lane_front", "#17becf"),
    ("u_window", "#2ca02c"),
    ("u_stepper", "#bcbd22"),
    ("u_config", "#9467bd"),
    ("u_ring", "#e377c2"),
    ("g_lane_back", "#d62728"),
    ("u_output", "#ff7f0e"),
]

styles = units + [("logic", "#b0b0b0"), ("macro", "#505a78"), ("die", "#000000")]
layout, top, layers = new_layout("sld_decoder", styles)

die = [0, 0, 0, 0]
with open(instances_path) as handle:
    for row in csv.DictReader(handle):
        box = db.Box(int(row["x1"]), int(row["y1"]), int(row["x2"]), int(row["y2"]))
        die = [min(die[0], box.left), min(die[1], box.bottom), max(die[2], box.right), max(die[3], box.top)]
        if row["master"].startswith("sky130_sram"):
            layer = "macro"
        elif "tapvpwrvgnd" in row["master"]:
            continue
        else:
            layer = next((name for name, _ in units if row["name"].startswith(name)), "logic")
        top.shapes(layers[layer]).insert(box)
top.shapes(layers["die"]).insert(db.Box(*die))

save_picture(layout, "sld_decoder", styles, picture_path, 800, 400)
