import csv
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from drawing import new_layout, save_picture  # noqa: E402

csv_path, picture_path = sys.argv[1:3]

# trunk of clk in blue, of ring_clk in red, branches and macro pins lighter
styles = [
    ("die", "#000000"),
    ("macro", "#c8cdd8"),
    ("clk_trunk", "#1f4fb4"),
    ("clk_branch", "#7fa7e8"),
    ("ring_clk_trunk", "#c0282d"),
    ("ring_clk_branch", "#f08a8d"),
]
layout, top, layers = new_layout("clock_map", styles)

with open(csv_path) as handle:
    for row in csv.DictReader(handle):
        x1, y1, x2, y2 = (int(row[key]) for key in ("x1", "y1", "x2", "y2"))
        if row["kind"] in ("die", "macro"):
            top.shapes(layers[row["kind"]]).insert(db.Box(x1, y1, x2, y2))
            continue
        kind = "trunk" if row["kind"] == "trunk" else "branch"
        width = 6000 if kind == "trunk" else 2500
        path = db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2)], width)
        top.shapes(layers[f"{row['clock']}_{kind}"]).insert(path)
        top.shapes(layers[f"{row['clock']}_{kind}"]).insert(db.Box(x2 - 8000, y2 - 8000, x2 + 8000, y2 + 8000))

save_picture(layout, "clock_map", styles, picture_path, 1000, 500)
