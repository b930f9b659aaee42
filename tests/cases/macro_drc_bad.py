# ----------------------------------------------------------------------------
#  macro_drc_bad.py
#  Two of the kit's SRAMs back to back with no gap, which breaks NW.b and M2.b
# ----------------------------------------------------------------------------
#
# The partition's SRAM, unmirrored at the origin, and a mirrored copy standing
# on it as the partition's pairs stand, but abutting. The SRAM's layout is
# read from the kit at run time.

import os
import sys

import klayout.db as db

MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HEIGHT = 136.97

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds", MASTER + ".gds"))
macro = layout.cell(MASTER)
top   = layout.create_cell("macro_drc_bad")
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.R0, 0.0, 0.0)))
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.M0, 0.0, 2 * HEIGHT)))

options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(sys.argv[1], options)
