# ----------------------------------------------------------------------------
#  gds_layout.py
#  Reading a GDS for the project's layout checks
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db


def unchecked(check, message):
    """A check that can't run fails"""
    print("FAIL " + message)
    print("CHECK FAIL %s unchecked" % check)
    sys.exit(1)


def read_top(check, path):
    """The layout of a GDS and its single top cell"""
    if not os.path.isfile(path):
        unchecked(check, "no layout %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        unchecked(check, "%d top cells in %s" % (len(tops), path))
    return layout, tops[0]
