# ----------------------------------------------------------------------------
#  mask_changes_pairs.py
#  Small layouts with one cell moved or one wire rerouted
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
TOP   = "mask_changes_case"

METAL2     = (10, 0)
METAL2_TXT = (10, 25)
VIA1       = (19, 0)

# Cells in um: name, x
row = [
    ("sg13g2_inv_1",   0.00),
    ("sg13g2_nand2_1", 2.88),
    ("sg13g2_dfrbp_1", 5.76),
]

# Metal2 routes in um, as points of a 0.2 um path
routes = {
    "reference": [(0.72, 2.00), (6.50, 2.00)],
    "moved":     [(0.72, 2.00), (6.50, 2.00)],
    "rerouted":  [(0.72, 2.00), (3.60, 2.00), (3.60, 2.60), (6.50, 2.60), (6.50, 2.00)],
}

# The nand2 moves by one site
shifts = {"reference": 0.00, "moved": 0.48, "rerouted": 0.00}
labels = {"reference": "net_a", "moved": "net_a", "rerouted": "net_b"}

for variant in routes:
    layout = db.Layout()
    layout.read(CELLS)
    top = layout.create_cell(TOP)

    for name, x in row:
        shift = shifts[variant] if name == "sg13g2_nand2_1" else 0.0
        top.insert(db.DCellInstArray(layout.cell(name).cell_index(), db.DTrans(x + shift, 0.0)))

    route = [db.DPoint(x, y) for x, y in routes[variant]]
    top.shapes(layout.layer(*METAL2)).insert(db.DPath(route, 0.2))
    top.shapes(layout.layer(*METAL2_TXT)).insert(db.DText(labels[variant], db.DTrans(route[0].x, route[0].y)))
    for point in (route[0], route[-1]):
        top.shapes(layout.layer(*VIA1)).insert(db.DBox(point.x - 0.095, point.y - 0.095,
                                                       point.x + 0.095, point.y + 0.095))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out, variant + ".gds"), options)
