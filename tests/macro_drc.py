# ----------------------------------------------------------------------------
#  macro_drc.py
#  The kit's DRC decks on the edges of every SRAM in a GDS
# ----------------------------------------------------------------------------
#
# The sign-off command holds the kit's SRAMs as black boxes in its DRC, so
# it does not see a rule broken between a macro's own shapes and those of a
# neighbour, such as two macros standing back to back. For each macro this
# check cuts a band of REACH um on each side of every edge out of the GDS,
# with a further MARGIN um around it, flattens the cut and runs both of the
# kit's decks on it: the main deck (ihp-sg13g2.drc) and the extra rules
# (sg13g2_maximal.drc). The cut makes false markers where it slices shapes,
# all of them MARGIN um or more from the bands, so a marker counts when it
# touches one of that macro's bands. Any marker that counts fails the check.
# A marker where two macros meet counts once for each of them. The decks
# run one thread each, as many at once as --jobs gives.

import argparse
import collections
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

import gds_layout

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--master", required=True, help="the SRAM's cell name")
parser.add_argument("--macros", type=int, required=True, help="SRAM instances that the layout holds")
parser.add_argument("--out", required=True, help="folder for the cut, the reports and the logs")
parser.add_argument("--jobs", type=int, default=4, help="deck runs at once")
arguments = parser.parse_args()

REACH   = 5.0
MARGIN  = 5.0
SHOWN   = 10
TIMEOUT = 4 * 3600

DECKS = {
    "main":  "ihp-sg13g2.drc",
    "extra": "rule_decks/sg13g2_maximal.drc",
}


def unchecked(message):
    gds_layout.unchecked("macro_drc", message)


# ============================================================================
#  Layout and macros
# ============================================================================

if "PDK_ROOT" not in os.environ:
    unchecked("PDK_ROOT is not set")
deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
for deck in DECKS.values():
    if not os.path.isfile(os.path.join(deck_dir, deck)):
        unchecked("no deck %s" % os.path.join(deck_dir, deck))

layout, top = gds_layout.read_top("macro_drc", arguments.gds)

# Every SRAM instance in the hierarchy, with its box in the top's frame
boxes = []
master = layout.cell(arguments.master)
if master is None:
    unchecked("no cell %s in %s" % (arguments.master, arguments.gds))
walk = db.RecursiveInstanceIterator(layout, top)
walk.targets = [master.cell_index()]
while not walk.at_end():
    if walk.inst_cell().cell_index() == master.cell_index():
        boxes.append((walk.dtrans() * walk.inst_dtrans()) * master.dbbox())
    walk.next()

if len(boxes) != arguments.macros:
    unchecked("%d instances of %s in %s, the layout holds %d" % (len(boxes), arguments.master, arguments.gds, arguments.macros))

print("macro_drc: %s, top cell %s, %d SRAM instances" % (arguments.gds, top.name, len(boxes)))


def bands(box, reach):
    """The four edge bands of a macro box, each reach um to either side"""
    left, bottom, right, upper = box.left, box.bottom, box.right, box.top
    return [
        db.DBox(left - reach, bottom - reach, right + reach, bottom + reach),
        db.DBox(left - reach, upper - reach, right + reach, upper + reach),
        db.DBox(left - reach, bottom - reach, left + reach, upper + reach),
        db.DBox(right - reach, bottom - reach, right + reach, upper + reach),
    ]


counted = [bands(box, REACH) for box in boxes]
cuts    = [bands(box, REACH + MARGIN) for box in boxes]

# ============================================================================
#  Cuts
# ============================================================================

# The decks take a report path as relative to their input's folder
arguments.out = os.path.abspath(arguments.out)
os.makedirs(arguments.out, exist_ok=True)

pieces = layout.multi_clip(top.cell_index(), [cut.to_itype(layout.dbu) for four in cuts for cut in four])
names  = []
for index, box in enumerate(boxes):
    name = "macro_edges_%d" % index
    cell = layout.create_cell(name)
    for piece in pieces[4 * index:4 * index + 4]:
        layout.cell(piece).flatten(-1, True)
        cell.copy_shapes(layout.cell(piece))
    options = db.SaveLayoutOptions()
    options.add_cell(cell.cell_index())
    layout.write(os.path.join(arguments.out, name + ".gds"), options)
    names.append(name)
    print("macro_drc: %s, the SRAM at (%.3f, %.3f)" % (name, box.left, box.bottom))
del layout

print("macro_drc: each cut holds 4 bands of %.1f um and %.1f um around them" % (2 * REACH, MARGIN))

# ============================================================================
#  Decks
# ============================================================================

jobs = [(name, deck) for name in names for deck in DECKS]
for name, deck in jobs:
    report = os.path.join(arguments.out, "%s_%s.lyrdb" % (name, deck))
    if os.path.exists(report):
        os.remove(report)

waiting = list(jobs)
running = {}
started = time.time()
while waiting or running:
    while waiting and len(running) < arguments.jobs:
        name, deck = waiting.pop(0)
        stem    = os.path.join(arguments.out, "%s_%s" % (name, deck))
        command = ["klayout", "-b", "-r", os.path.join(deck_dir, DECKS[deck]),
                   "-rd", "input=%s.gds" % os.path.join(arguments.out, name), "-rd", "topcell=" + name,
                   "-rd", "report=%s.lyrdb" % stem, "-rd", "threads=1"]
        try:
            running[(name, deck)] = subprocess.Popen(command, stdout=open(stem + ".log", "w"), stderr=subprocess.STDOUT)
        except OSError as error:
            unchecked("cannot start klayout: %s" % error)
    time.sleep(1)
    for key, process in list(running.items()):
        status = process.poll()
        if status is None:
            if time.time() - started > TIMEOUT:
                for other in running.values():
                    other.kill()
                unchecked("the decks ran over %d s" % TIMEOUT)
            continue
        del running[key]
        stem = os.path.join(arguments.out, "%s_%s" % key)
        if status != 0:
            for other in running.values():
                other.kill()
            unchecked("the %s deck on %s ended with status %d, see %s.log" % (key[1], key[0], status, stem))
        if not os.path.isfile(stem + ".lyrdb"):
            unchecked("the %s deck on %s wrote no report, see %s.log" % (key[1], key[0], stem))

print("macro_drc: %d deck runs in %.0f s" % (len(jobs), time.time() - started))

# ============================================================================
#  Markers at the macro edges
# ============================================================================


def touches(box, own):
    grown = box.enlarged(0.001, 0.001)
    return any(grown.overlaps(band) for band in own)


failures = 0
for deck in DECKS:
    rules   = collections.Counter()
    places  = collections.defaultdict(list)
    outside = 0
    for index, name in enumerate(names):
        database = rdb.ReportDatabase("")
        database.load(os.path.join(arguments.out, "%s_%s.lyrdb" % (name, deck)))
        top_ids = {cell.rdb_id() for cell in database.each_cell() if cell.name() == name}
        for item in database.each_item():
            rule  = database.category_by_id(item.category_id()).name()
            found = []
            for value in item.each_value():
                if value.is_box():
                    found.append(value.box())
                elif value.is_polygon():
                    found.append(value.polygon().bbox())
                elif value.is_edge_pair():
                    found.append(value.edge_pair().bbox())
                elif value.is_edge():
                    found.append(value.edge().bbox())
            # A marker that can't be placed in the cut counts
            if item.cell_id() not in top_ids or not found or any(touches(box, counted[index]) for box in found):
                rules[rule] += 1
                if found:
                    places[rule].append(found[0].center())
            else:
                outside += 1
    print("macro_drc: %s deck, %d markers at the macro edges, %d at the cuts and not counted" %
          (deck, sum(rules.values()), outside))
    for rule in sorted(rules):
        shown = ", ".join("(%.3f, %.3f)" % (point.x, point.y) for point in places[rule][:SHOWN])
        print("%s %s %d at %s" % (rule, deck, rules[rule], shown))
    failures += sum(rules.values())

if failures:
    print("CHECK FAIL macro_drc %d" % failures)
    sys.exit(1)
print("CHECK PASS macro_drc")
