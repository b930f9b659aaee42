# ----------------------------------------------------------------------------
#  tm2_spacing.py
#  TopMetal2 wide-line spacing (TM2.bR) on a GDS
# ----------------------------------------------------------------------------

import argparse
import math
import sys

import klayout.db as db

import gds_layout

parser = argparse.ArgumentParser()
parser.add_argument("gds")
arguments = parser.parse_args()

# TM2.bR
TOPMETAL2 = (134, 0)
WIDTH     = 5.0
SPACE     = 5.0
RUN       = 50.0
SHOWN     = 10


def unchecked(message):
    gds_layout.unchecked("tm2_spacing", message)


# ============================================================================
#  Layout
# ============================================================================

layout, top = gds_layout.read_top("tm2_spacing", arguments.gds)
dbu = layout.dbu

layer = layout.find_layer(*TOPMETAL2)
metal = db.Region()
if layer is not None:
    metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()

if metal.is_empty():
    unchecked("no TopMetal2 (%d/%d) in %s" % (TOPMETAL2 + (arguments.gds,)))

# ============================================================================
#  Wide lines and close neighbours
# ============================================================================

# Shrinking by half the width and growing back keeps the parts of each
# line wider than 5 um. A line of exactly 5 um vanishes, as the rule wants.
half = int(round(WIDTH / 2 / dbu))
wide = metal.sized(-half).sized(half) & metal

# Wide lines are checked among themselves and against the narrow rest. In
# one check of all TopMetal2 against the wide parts, the edge of a wide line
# shields itself, and two wide lines would never be paired.
narrow    = metal - wide
clearance = int(round(SPACE / dbu))
pairs     = wide.space_check(clearance, metrics=db.Region.Projection)
pairs    += narrow.separation_check(wide, clearance, metrics=db.Region.Projection,
                                    zero_distance_mode=db.Region.NeverIncludeZeroDistance)

# ============================================================================
#  Parallel run
# ============================================================================

# A run is measured over the whole gap between two lines, not edge by edge,
# so that a jog in either line or a split edge does not cut it short.
gaps = {}
for pair in pairs.each():
    edge  = pair.first
    angle = round(math.degrees(math.atan2(edge.dy(), edge.dx())) % 180.0, 1)
    gaps.setdefault(angle, []).append(pair)

run_limit  = int(round(RUN / dbu))
violations = []
for angle, group in gaps.items():
    axis_x = math.cos(math.radians(angle))
    axis_y = math.sin(math.radians(angle))
    region = db.Region()
    for pair in group:
        region.insert(pair.polygon(0))
    region.merge()

    for gap in region.each():
        along = [point.x * axis_x + point.y * axis_y for point in gap.each_point_hull()]
        run   = max(along) - min(along)
        if run <= run_limit:
            continue
        box   = gap.bbox()
        space = min(pair.distance() for pair in group if pair.bbox().inside(box))
        violations.append((box, run * dbu, space * dbu))

# ============================================================================
#  Result
# ============================================================================

print("tm2_spacing: %s, %d TopMetal2 polygons, %d wide, %d close edge pairs"
      % (top.name, metal.count(), wide.count(), pairs.count()))

violations.sort(key=lambda item: (item[0].left, item[0].bottom))
for box, run, space in violations[:SHOWN]:
    print("TM2.bR %.3f um apart over %.3f um at (%.3f, %.3f) (%.3f, %.3f)"
          % (space, run, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
if len(violations) > SHOWN:
    print("... %d more" % (len(violations) - SHOWN))

if violations:
    print("CHECK FAIL tm2_spacing %d" % len(violations))
    sys.exit(1)
print("CHECK PASS tm2_spacing")
