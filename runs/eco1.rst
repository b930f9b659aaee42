..
   ===========================================================================
   eco1.rst  Revision 1.2, the metal-only fire edge change
   ===========================================================================

==================================
Revision 1.2
==================================

Revision 1.2 makes ``beam_fire`` act on its rising edge, in metal alone on
the routed release 1.1 top. The rule is given in the Atikokan-XTC Interface,
sections 3.1 and 3.5, and the logic, spare cells and test cost in the Atikokan-XTC
Specification, section 10. This record gives the patch, the stage that
applies it, the sign-off runs and the masks that change.

1 Patch
=======

The RTL change adds ``fire_prev <= fire_q`` to the sequencer and makes
``fire_delayed`` take ``fire_q & ~fire_prev`` (``eco/xtc_top_sequencer.patch``).
The gate-level patch, ``eco/fire_edge.eco``, gives the same logic in three
spare cells of cluster ``spare_03``::

   connect spare_03_flop_0   D        u_sequencer/fire_q      # fire_prev <= fire_q
   connect spare_03_flop_0   RESET_B  net652                  # rst_n, a leaf of core_reset_n
   connect spare_03_flop_0   Q        u_sequencer/fire_prev   # fire_prev
   connect spare_03_inv_0    A        u_sequencer/fire_q      # fire_q
   connect spare_03_inv_0    Y        u_sequencer/fire_q_n    # ~fire_q
   connect spare_03_nor2_0   A        u_sequencer/fire_q_n    # ~fire_q
   connect spare_03_nor2_0   B        u_sequencer/fire_prev   # fire_prev
   connect spare_03_nor2_0   Y        u_sequencer/fire_rise   # fire_q & ~fire_prev
   connect u_sequencer/fire_delayed$_DFF_PN0_  D  u_sequencer/fire_rise

``spare_03`` is the cluster nearest the sequencer's fire registers, 80 um to
the south. Of the five west block clusters the others stand 260 um or more
away. The flop's reset joins ``net652``, the leaf that ``fanout661`` drives
32 um from the flop, which had six loads. The leaf on the fire registers
themselves, ``net657``, already had eight, the kit's fanout limit.

Table 1 gives the cells used and left in each west block cluster. The other
41 clusters of the top and the partition's 28 are untouched.

.. table:: Table 1. West block spare cells after the revision

   ========== ====== ====== =================================================
   Cluster    Used   Left   Cells used
   ========== ====== ====== =================================================
   spare_00   0      12     none
   spare_01   0      12     none
   spare_02   0      12     none
   spare_03   3      9      ``spare_03_flop_0``, ``spare_03_inv_0``,
                            ``spare_03_nor2_0``
   spare_04   0      12     none
   ========== ====== ====== =================================================

A cluster's three tie cells are counted apart from its 12 logic cells. In
``spare_03`` the tie cells still serve the unused cells and stay.

2 Stage
=======

``eco/apply.tcl`` starts from ``build/xtc_top/eco``, the database of the last
ECO round of release 1.1 (t-eco-10, rebuilt as t-eco-11), with its extracted
parasitics. It opens an incremental global route, makes each connection of
the patch, removes the wiring of every net whose pins changed, and closes
the global route before an incremental detailed route. Fill, cells and
places are compared with the start, and the stage stops on a new, moved or
resized cell, on a router violation or on an antenna. It saves the
database, the DEF and the netlist, extracts the parasitics, and make streams
the GDS with the flow's own streaming script.

The spares and their tie nets are held from repair (dont_touch), which the
database enforces on every pin edit (``ODB-0370`` and ``ODB-0372`` in the
first two runs). The stage lifts the hold of each cell and net for the edit
and sets it again.

The eight nets whose pins changed were rerouted::

   eco: 8 nets rerouted: net652 spare_03_high_0 spare_03_low_0 spare_03_low_1
        u_sequencer/fire_prev u_sequencer/fire_q u_sequencer/fire_q_n u_sequencer/fire_rise

The detailed router's repair went from 12 violations to 0 in four passes,
and in it moved one jog of a neighbouring net, ``u_bist/_071_``, a 1.9 um
Metal2 segment at (23.0, 92.4) um beside the new ``fire_q`` wire, to Metal3.
Every other net keeps its wiring, which a comparison of the DEF nets of both
databases shows (19,452 nets before, 19,455 after, 6 changed and 3 new).
The router offers no way to hold a neighbour, so the jog stands in the
frozen table's exceptions with its reason. The stage gives the same DEF at 3
and 4 threads (e-stage-1 and e-stage-2), and make runs it at 4 whatever the
flow's thread count.

3 Sign-off
==========

``signoff/xtc_top_eco1.toml`` includes the top's limits unchanged, and names
the patched RTL, the resynthesis of the patched RTL as ``files.synth``, the
bench with the rule on, and the revision's database and GDS. Its frozen table
starts from the release 1.1 top, keeps the base layers, the clock tree, the
ports, the pins, their order and the outline, and holds the wiring of every
metal and via layer except on the nine nets named above.

The first run (e-signoff-1, logic, timing and layout checks only, with no
exceptions) failed only the frozen check, on the wiring of those nine nets.
e-signoff-2 repeated it with the exceptions and passed every check it
reached. It was stopped in DRC, and its LVS could not pass because its
folder had no partition report beside it. e-signoff-3 ran the function
checks alone, the gate simulation of the strobe bench on both netlists among
them, and passed. The full run of the clean sequence, e-signoff-4, gave
SIGNOFF PASS with 31 checks, and Table 2 gives its frozen figures.

.. table:: Table 2. Frozen check, e-signoff-4

   ================ =====
   Figure           Value
   ================ =====
   cells_added      0
   cells_removed    0
   cells_resized    0
   cells_moved      0
   nets_rerouted    9
   ================ =====

Table 3 gives the worst setup and hold slack of each mode and corner before
(t-signoff-8, the release 1.1 top rebuilt) and after (e-signoff-4). The
worst setup path is the reset route to ``u_group3/rst_core_n`` in both
runs, at +0.021 ns at the slow corner, since the patch shares no net or
cell with it. The new flop's own paths have room: the flow's report after
the stage gives the hold of ``fire_q`` into the spare flop +0.093 ns at the
fast corner, and the setup through ``fire_rise`` +6.16 ns at the slow
corner. No hold fix was needed.

The table is written by ``eco/slack_table.py`` from both runs' reports.

.. table:: Table 3. Worst slack by mode and corner, t-signoff-8 and e-signoff-4

   ===== ===== ====== ========== ========= ========== ===================================================================================
   Check Mode  Corner Before, ns After, ns Change, ns Worst path after
   ===== ===== ====== ========== ========= ========== ===================================================================================
   setup func  slow   +0.021     +0.021    +0.000     u_input3/u_group_reset_stage/stage$_DFF_P_/Q to u_group3/rst_core_n
   setup func  typ    +0.541     +0.541    +0.000     u_input3/u_group_reset_stage/stage$_DFF_P_/Q to u_group3/rst_core_n
   setup func  fast   +0.816     +0.816    +0.000     u_input3/u_group_reset_stage/stage$_DFF_P_/Q to u_group3/rst_core_n
   setup shift slow   +5.444     +5.444    +0.000     rst_core_n to u_group3/rst_core_n
   setup shift typ    +7.026     +7.026    +0.000     rst_core_n to u_group3/rst_core_n
   setup shift fast   +7.916     +7.916    +0.000     rst_core_n to u_group3/rst_core_n
   hold  func  slow   +0.309     +0.309    +0.000     adc_data[38] to u_input1/adc_q[6]$_DFF_PN0_/D
   hold  func  typ    +0.154     +0.154    +0.000     adc_data[38] to u_input1/adc_q[6]$_DFF_PN0_/D
   hold  func  fast   +0.074     +0.074    +0.000     adc_data[38] to u_input1/adc_q[6]$_DFF_PN0_/D
   hold  shift slow   +0.288     +0.306    +0.018     u_register_decoder/core_busy$_DFFE_PN0P_/Q to u_host_port/host_wdata[6]$_DFF_P_/SCD
   hold  shift typ    +0.154     +0.154    +0.000     adc_data[38] to u_input1/adc_q[6]$_DFF_PN0_/D
   hold  shift fast   +0.074     +0.074    +0.000     adc_data[38] to u_input1/adc_q[6]$_DFF_PN0_/D
   ===== ===== ====== ========== ========= ========== ===================================================================================

The shift hold at the slow corner improves because its worst path in
release 1.1, ``fire_q`` into the scan input of ``u_host_port/host_addr[8]``,
now drives two more loads.

4 Masks
=======

``make eco-masks`` compares the GDS of both tops layer by layer
(``eco/mask_changes.py``). Table 4 gives the layers that differ, which are
the masks that the revision re-cuts. Every other layer, each base layer
among them, reads zero.

.. table:: Table 4. Masks that revision 1.2 re-cuts, e-stage-3

   ========= ====== ===================== ===========================
   Layer     GDS    Difference, um2       Extent, um
   ========= ====== ===================== ===========================
   Metal1    8/0    0.080                 (15.7, 58.4) (33.3, 133.3)
   Via1      19/0   0.376                 (13.3, 55.8) (33.2, 134.9)
   Metal2    10/0   28.333                (9.5, 30.1) (40.4, 138.3)
   Via2      29/0   1.949                 (9.5, 30.1) (40.4, 138.3)
   Metal3    30/0   18.316                (9.5, 30.1) (40.5, 138.3)
   Via3      49/0   0.072                 (20.1, 59.1) (20.3, 133.2)
   Metal4    50/0   14.842                (20.1, 59.1) (20.3, 133.3)
   ========= ====== ===================== ===========================

The script compared 38 layer and datatype pairs. Its summary::

   Masks to re-cut: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   CHECK PASS mask_changes

On its own cases it fails as it must: a nand2 moved by one site gives
``CHECK FAIL mask_changes 6``, with Activ among the six layers, and a
missing file gives ``CHECK FAIL mask_changes unchecked``. Compared with the
release 1.0 top, a different placement, it fails on Activ, GatPoly, Cont,
pSD, NWell and Recog.diode.

5 Pictures
==========

``make west-pictures`` draws the wiring around ``spare_03`` and the fire
registers from both GDS files, with the wiring that the revision removes
and adds in magenta.

.. figure:: ../doc/pictures/eco1_west_before.png

   West block, release 1.1, wiring that the revision removes in magenta

.. figure:: ../doc/pictures/eco1_west_after.png

   West block, revision 1.2, wiring that the revision adds in magenta

6 Own scripts
=============

``make signoff-eco1-scripts`` runs the project's checks on the revision's
layout with the release 1.1 partition. In the clean sequence its first run
failed at the flat IR check alone (``CHECK FAIL flat_ir xtc_top missing
/xtc_top_eco1/report.json``), because the make variable that holds the
scripts' settings was expanded before the sign-off folder was set. After the
fix the whole target ran again on the same layouts and passed::

   spare cluster 3: 3 used, 9 left (spare_03_flop_0 spare_03_inv_0 spare_03_nor2_0)
   spares: 3 used, 549 left, 46 clusters with cells left
   floorplan targets met in xtc_top
   used spare flops on no chain: spare_03_flop_0
   CHECK PASS scan_chain xtc_top 8 chains 3692 flops
   CHECK PASS scan_shift 10 chains in 2174 cycles
   CHECK FAIL scan_chain xtc_top unused spare flop spare_40_flop_0 is on chain 0
   CHECK FAIL scan_chain xtc_top 1 of 3692 flops are on no chain: u_bist/address\[1\]$_DFFE_PN0P_
   CHECK PASS flat_timing func slow
   CHECK PASS flat_timing func fast
   CHECK PASS flat_timing shift slow
   CHECK PASS flat_timing shift fast
   CHECK PASS macro_pin_reset
   CHECK PASS mask_changes

The two ``CHECK FAIL`` lines are the bad cases, built from the revision's
database, which must fail: an unused spare flop put on a chain and a
functional flop taken off every chain. The flat figures equal those of
release 1.1: setup +0.180 ns at the slow corner and hold +0.069 ns at the
fast corner, and a drop at 1.25 times of 0.645% (VDD) and 0.470% (VSS)
flat, with the macro-pin check reading 20 macros and 864 flops on their
pins.

7 Clean sequence and release
============================

One build folder, empty at the start, took both releases in turn. ``make
-j2 signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` at commit
3e9cc9b rebuilt release 1.1 in 1 h 55 min (g-route-18, g-signoff-16,
t-route-11, t-eco-11, t-signoff-8). Its DEF files, netlists and recorded
figures equal those of release 1.1. Its own scripts ran from the Makefile of
commit b42928e, which the checkout had reached by then, and passed. ``make
signoff-revision THREADS=8 SIGNOFF_FLAGS=--record`` at b42928e then took
56 min (e-stage-3, e-signoff-4 and the first scripts run), and the second
scripts run at 1c47b82 took 8 min.

The first release run of the revision (e-release-1) stopped at LVS, with
``nothing shows that this macro is clean``, because its folder had no
partition report beside it. ``signoff run --release`` on the partition
(g-release-3) passed with 30 checks, and the revision's release run passed
with 32 checks, the record among them, both beside the full run's partition
report (e-release-2) and beside g-release-3 (e-release-3). At a release of
over 10,000 cells the command leaves out the kit's extra DRC rules, and says
so.

8 Not checked
=============

No test generator has been run, so the coverage of the eight stuck-at faults
around the unscanned flop is stated by structure only (Specification,
section 10.3). The rerouted nets passed the flow's antenna check and the
command's antenna check, and the kit's stricter antenna deck was not run on
the revision.
