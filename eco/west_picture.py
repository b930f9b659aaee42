# ----------------------------------------------------------------------------
#  west_picture.py
#  West block wiring before and after the revision
# ----------------------------------------------------------------------------

import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db
import klayout.lay as lay

before_gds, after_gds, before_png, after_png = sys.argv[1:]

# Spare cluster spare_03 and the sequencer's fire registers, in um
window = db.DBox(0.0, 40.0, 60.0, 150.0)

properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
sources    = {}
for entry in tree.parse(properties).getroot().iter("properties"):
    sources[entry.findtext("name")] = entry.findtext("source").split("@")[0]

METALS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]

# ============================================================================
#  Layouts and changed wiring
# ============================================================================

layouts = []
for path in (before_gds, after_gds):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

# Wiring that the revision removes, drawn over release 1.1, and wiring that
# it adds, drawn over the revision
removed = db.Region()
added   = db.Region()
for name in METALS:
    layer, datatype = (int(field) for field in sources[name + ".drawing"].split("/"))
    regions = []
    for layout in layouts:
        index  = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
        regions.append(region & db.Region(window.to_itype(layout.dbu)))
    removed += regions[0] - regions[1]
    added   += regions[1] - regions[0]
if added.is_empty():
    sys.exit("west_picture: no wiring differs in the window")

for layout, region in zip(layouts, (removed, added)):
    marks = layout.layer(1003, 0)
    layout.top_cell().shapes(marks).insert(region.merged().sized(round(0.1 / layout.dbu)))
sources["changed"] = "1003/0"

dbu = layouts[0].dbu
print(f"west_picture: {removed.merged().area() * dbu ** 2:.2f} um2 of wiring removed and "
      f"{added.merged().area() * dbu ** 2:.2f} um2 added in the window")

# ============================================================================
#  Pictures
# ============================================================================

# Pale base layers, so that the changed wiring stands out
STYLES = [
    ("Activ.drawing",  0xc8e6c4, 0, 0),
    ("Metal1.drawing", 0xb4c8ee, 0, 0),
    ("Metal2.drawing", 0xa8dce6, 0, 0),
    ("Metal3.drawing", 0xeeb4b4, 0, 0),
    ("Metal4.drawing", 0xd2c0ee, 0, 0),
    ("Metal5.drawing", 0xeadcaa, 0, 0),
    ("changed",        0xd0007a, 0, 1),
]

for layout, png_file in zip(layouts, (before_png, after_png)):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    for name, colour, fill, width in STYLES:
        node = lay.LayerPropertiesNode()
        node.source         = sources[name.replace(".drawing", "") + ".drawing" if name != "changed" else name] + "@1"
        node.fill_color     = colour
        node.frame_color    = colour
        node.dither_pattern = fill
        node.width          = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    pixels_high = 1100
    pixels_wide = round(pixels_high * window.width() / window.height())
    view.save_image_with_options(png_file, pixels_wide, pixels_high, 0, 0, 0, window, False)
    print(f"west_picture: {png_file}, {pixels_wide} x {pixels_high} pixels")

