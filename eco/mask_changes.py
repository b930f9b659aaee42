# ----------------------------------------------------------------------------
#  mask_changes.py
#  Layers and masks that differ between two GDS files
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("revision")
parser.add_argument("--top", required=True)
parser.add_argument("--out", default=os.environ.get("MASKS_OUT"))
arguments = parser.parse_args()

# Layers a metal-only revision may change, with every datatype of each
METAL = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

THREADS = 3
LABEL   = "label"
started = time.time()


def unchecked(message):
    print("FAIL " + message)
    print("CHECK FAIL mask_changes unchecked")
    sys.exit(1)


# ============================================================================
#  Kit layer names
# ============================================================================

if not os.environ.get("PDK_ROOT"):
    unchecked("PDK_ROOT is not set")
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

names = {}
try:
    for entry in tree.parse(properties).getroot().iter("properties"):
        name   = entry.findtext("name") or ""
        source = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if source and "." in name:
            names[(int(source.group(1)), int(source.group(2)))] = tuple(name.split(".", 1))
except (OSError, tree.ParseError) as error:
    unchecked("kit layer list %s: %s" % (properties, error))

named = {layer for layer, _ in names.values()}
for layer in METAL:
    if layer not in named:
        unchecked("kit layer list %s has no %s" % (properties, layer))

# ============================================================================
#  Layouts
# ============================================================================

if not arguments.out:
    unchecked("no output folder, give --out or MASKS_OUT")
os.makedirs(arguments.out, exist_ok=True)

# A stale table must never stand in for this run
table_file = os.path.join(arguments.out, "changes.csv")
text_file  = os.path.join(arguments.out, "masks.txt")
for stale in (table_file, text_file):
    if os.path.exists(stale):
        os.remove(stale)

options = db.LoadLayoutOptions()
options.create_other_layers = True

layouts = []
for path in (arguments.reference, arguments.revision):
    if not os.path.isfile(path):
        unchecked("no layout %s" % path)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        unchecked("cannot read %s: %s" % (path, error))
    if not layout.has_cell(arguments.top):
        unchecked("no cell %s in %s" % (arguments.top, path))
    if not layout.layer_indexes():
        unchecked("no layers in %s" % path)
    layouts.append(layout)

reference, revision = layouts
if abs(reference.dbu - revision.dbu) > 1e-12:
    unchecked("database units differ, %g um against %g um" % (reference.dbu, revision.dbu))
dbu = reference.dbu

pairs = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))

# ============================================================================
#  XOR by layer
# ============================================================================

# Deep mode compares the partitions and macros once per cell, not once per
# placement
store = db.DeepShapeStore()
store.threads = THREADS


def shapes(layout, pair, flags):
    top   = layout.cell(arguments.top)
    index = layout.find_layer(*pair)
    if index is None:
        iterator = db.RecursiveShapeIterator(layout, top, [])
    else:
        iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = flags
    return iterator


GEOMETRY = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths

rows = []
for pair in sorted(pairs):
    layer, purpose = names.get(pair, ("unnamed", ""))
    name = layer + "." + purpose if purpose else layer
    try:
        old = db.Region(shapes(reference, pair, GEOMETRY), store)
        new = db.Region(shapes(revision, pair, GEOMETRY), store)
        # A deep area counts overlapping instances twice (stacked TopVia2 on
        # the top), so the difference is flattened before it is measured.
        difference = db.Region()
        difference.insert(old ^ new)
        area   = difference.area() * dbu * dbu
        extent = difference.bbox()

        # Labels become 2 dbu boxes carrying their string, so that a renamed
        # label differs as a moved one does
        old_labels = db.Texts(shapes(reference, pair, db.Shapes.STexts), store).polygons(1, LABEL)
        new_labels = db.Texts(shapes(revision, pair, db.Shapes.STexts), store).polygons(1, LABEL)
        removed = old_labels.not_(new_labels, db.Region.SamePropertiesConstraint).count()
        added   = new_labels.not_(old_labels, db.Region.SamePropertiesConstraint).count()
    except RuntimeError as error:
        unchecked("layer %s %d/%d: %s" % ((name,) + pair + (error,)))

    rows.append({
        "layer":   layer,
        "purpose": purpose,
        "name":    name,
        "gds":     "%d/%d" % pair,
        "class":   "metal" if layer in METAL else "base",
        "changed": not difference.is_empty(),
        "area":    area,
        "removed": removed,
        "added":   added,
        "extent":  extent.to_dtype(dbu) if not difference.is_empty() else None,
    })

# ============================================================================
#  Verdict
# ============================================================================

# Labels go on no mask, so a label change is listed and never fails
changes  = [row for row in rows if row["changed"] or row["removed"] or row["added"]]
failures = [row for row in rows if row["changed"] and row["class"] == "base"]
masks    = [layer for layer in METAL
            if any(row["changed"] and row["layer"] == layer for row in rows)]


def extent_text(row):
    box = row["extent"]
    if box is None:
        return "-"
    return "(%.3f, %.3f) (%.3f, %.3f)" % (box.left, box.bottom, box.right, box.top)


# ============================================================================
#  Tables
# ============================================================================

with open(table_file, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["layer", "purpose", "gds", "class", "xor_um2", "labels_reference",
                     "labels_revision", "left_um", "bottom_um", "right_um", "top_um"])
    for row in changes:
        box   = row["extent"]
        edges = ["%.3f" % value for value in (box.left, box.bottom, box.right, box.top)] if box else [""] * 4
        writer.writerow([row["layer"], row["purpose"], row["gds"], row["class"], "%.6f" % row["area"],
                         row["removed"], row["added"]] + edges)

header = "%-24s %-8s %-6s %18s %10s %10s  %s" % ("Layer", "GDS", "Class", "XOR um2",
                                                "Labels old", "Labels new", "Extent um")


def line(row):
    return "%-24s %-8s %-6s %18.6f %10d %10d  %s" % (
        row["name"], row["gds"], row["class"], row["area"],
        row["removed"], row["added"], extent_text(row))


verdict = "CHECK FAIL mask_changes %d" % len(failures) if failures else "CHECK PASS mask_changes"
fail_lines = ["FAIL base layer %s %s differs by %.6f um2 within %s"
              % (row["name"], row["gds"], row["area"], extent_text(row))
              for row in failures]

report = [
    "Mask changes of %s, written by eco/mask_changes.py" % arguments.top,
    "",
    "Reference  %s" % arguments.reference,
    "Revision   %s" % arguments.revision,
    "Compared   %d layer and datatype pairs" % len(rows),
    "Changed    %d" % len(changes),
    "",
    header,
] + [line(row) for row in changes] + [
    "",
    "Masks to re-cut: %s" % (", ".join(masks) if masks else "none"),
    "",
] + fail_lines + [verdict]

with open(text_file, "w") as stream:
    stream.write("\n".join(report) + "\n")

# ============================================================================
#  Log
# ============================================================================

print("mask_changes: %s, %d layer and datatype pairs, %d changed, %.1f s"
      % (arguments.top, len(rows), len(changes), time.time() - started))
print(header)
for row in rows:
    print(line(row))
print("Masks to re-cut: %s" % (", ".join(masks) if masks else "none"))
for text in fail_lines:
    print(text)
print(verdict)
sys.exit(1 if failures else 0)
