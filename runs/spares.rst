..
   ===========================================================================
   spares.rst  Spare cells and the closure of release 1.1
   ===========================================================================

==================================
Spare Cells and Release 1.1
==================================

Release 1.1 adds spare cell clusters to both levels and closes both again.
The function, the RTL and the outline are those of release 1.0. This record
gives the spare stage, the runs that decided the closure, and the final clean
run. The plan of the spares is given in the Atikokan-XTC Specification,
section 9.

1 Spare stage
=============

The spare stage runs after global placement and before the repair of the
placed stage, and saves ``spares.odb``. On the release 1.0 netlists it
placed these clusters, the same in every run from g-route-16 and t-route-9
on (excerpt of g-route-17 and t-route-10)::

   spares: lms_update, 168 registers, clusters up to 12
   spares: port_b, 83 registers, clusters up to 15
   spares: update_base, 160 registers, clusters up to 17
   spares: 28 clusters
   spares: 28 clusters, 4776 um2, 1.40% of 340403 um2 of placed cells

   spares: sequencer, 225 registers, clusters up to 5
   spares: register_decode, 73 registers, clusters up to 5
   spares: monitors, 1792 registers, clusters up to 27
   spares: bist, 67 registers, clusters up to 27
   spares: 46 clusters
   spares: 46 clusters, 7845 um2, 2.37% of 330382 um2 of placed cells

The count after each unit is taken before clusters that others make
redundant are dropped, which leaves 28 and 46. The top's share reads 2.37%
against its cell area at global placement. Repair, the tree and the hold
buffers add about a fifth, and the floorplan check holds the share on the
final layout, where it is 1.91% (section 5).

Three things changed while the stage was written:

- With the spare flops' clock pins tied low, the flow's constraint check
  stopped the stage: ``Warning: There are 33 unclocked register/latch pins``.
  The flops now hang on ``clk_core`` from the start and are held from repair
  after the tree.
- The database refuses a connection to a held cell (``ODB-0369 Attempt to
  connect iterm of dont_touch instance spare_00_tiehi_0``), so the holds are
  set once every spare is connected.
- The greedy cover first placed 50 clusters at the top, 2.58% of the placed
  cell area. Dropping every cluster whose registers others already reach, and
  covering to the full 200 um rather than 190 um, brought it to 46.

2 Partition closure
===================

The first partition run with spares (g-route-16) ended 0.149 ns short of
setup after the three ECO rounds, where release 1.0 had closed at +0.010 ns
(g-signoff-13). Table 1 gives the worst path before and after.

.. table:: Table 1. Worst setup path of the partition, func, slow corner

   ============ ======== ============================================================
   Run          Slack ns Path
   ============ ======== ============================================================
   g-signoff-13 +0.010   ``error_positive[1]`` to ``port_b_data[71]``
   g-route-16   -0.149   ``u_taps.source_select[3]`` through ``_29009_`` (a21oi_2 on
                         0.32 pF) and ``_29012_`` (o21ai_1 on 0.14 pF) to
                         ``operand[73]``, flow's own figure after the last ECO round
   g-eco-4      +0.196   ``error_negative[1]`` to ``port_b_data[48]``, after the fix
                         below, on the same routed database
   g-signoff-15 +0.180   ``u_taps.update_samples[17]`` to ``port_b_data[28]``, the
                         sign-off of the clean run
   ============ ======== ============================================================

The two gates and their loads stand exactly where they stood in release 1.0,
where the path met. The route stage's last antenna repair left it at
-1.530 ns at global route, with ``_29009_/Y`` slewing 2.62 ns against the
kit's 2.51 ns. The ECO rounds only resize, and neither gate comes in a larger
size. Buffering in the ECO's setup repair was tried and failed on every such
net (``RSZ-0075 makeBufferedNet failed for driver _29009_/Y``), since
extracted nets give the buffering no wire to work on.

The fix is a step of the ECO's first round. Every gate whose output slews
over 1.0 ns on a path short of the 0.20 ns setup margin at the round's start
grows one size, and a gate that cannot grow gets an ``sg13g2_buf_4`` beside
it that takes all its loads. The later rounds then see the new nets' wires.
Picked after the repair instead of at the start, the step found 4 drivers,
and the reroute still left ``_26164_`` (o21ai_1 at 1.81 ns) at -0.011 ns.
Picked at the start it found 68, buffered 51 and grew 17::

   stage eco_start: wns -1.353 ns, tns -17.19 ns, hold 0.073 ns, cell area 402902 um2, cells 24085
   eco: 68 slow drivers on failing paths, 51 buffered
   stage eco_repair: wns -0.002 ns, tns -0.00 ns, hold 0.073 ns, cell area 404270 um2, cells 24152

Run again on the routed database of g-route-16 with this step (g-eco-4), the
rounds ended at a worst setup slack of +0.196 ns and hold of +0.073 ns at
the slow corner, on the flow's own extraction, for 1,473 um2 more cells.

3 Partition sign-off checks
===========================

A partial sign-off run on the layout of g-eco-4 (g-signoff-14, every check
that needs no GDS) passed structure, equivalence, RTL, constraints, slack,
clocks, placement, routing, antennas, grid, crossings, SDC and exceptions with
the spares in place, and needed no entry for them. It failed one item::

   FAIL  electrical   17 of 19 items passed, 51 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store.macro[4].u_sram.u_macro/A_DOUT[22] 64.99 fF (at most 64)

The flow's own extraction read the same 64.99 fF, but the ECO takes its
design-rule misses from ``report_check_types -max_capacitance -violators``,
which listed nothing while the plain report showed the pin at -0.00 slack.
The ECO now reads the load of every macro output from its net with
``report_net`` and gives each one above 90% of the SRAM's 64 fF a buffer
beside its pin. On the layout of g-eco-4 that took 8 pins.

4 Top closure
=============

The top was built once on the views of g-route-16 (t-route-9, six detailed
route threads), with the slow-driver step but not the macro output step,
which the top does not use. Its first ECO round met setup after its reroute,
where release 1.0's had ended 0.14 ns short, and the last round ended at
0.000 ns of setup on the flow's timing and +0.120 ns of hold.

.. table:: Table 2. Top stages of t-route-9 against t-route-8

   ========== ======================== ========================
   Stage      t-route-8 (release 1.0)  t-route-9 (spares)
   ========== ======================== ========================
   placed     360,126 um2, hold +0.089 367,971 um2, hold +0.089
   cts        395,360 um2, hold +0.050 402,911 um2, hold +0.052
   grt        398,188 um2, 0 overflow  406,090 um2, 0 overflow
   eco        404,250 um2, hold +0.120 412,301 um2, hold +0.120
   ========== ======================== ========================

The floorplan check then failed two north fences, which reached 0.664 and
0.660 against an allowance of 0.66::

   FAIL utilization of north3 has grown to 0.664
   FAIL utilization of north1 has grown to 0.660

Of each, 0.010 is the spares'. The check's allowance covers repair, ties and
the tree, so the spares' own share in each fence is now added to it.

5 Final clean run
=================

One ``make -j2 signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` ran
from a clean clone of commit 039ba43 with an empty build folder. It took
7150 s, 1 h 59 min, against 1 h 37 min for release 1.0: the ECO's first round
and the partition's global route took longer. It gave SIGNOFF PASS on both
levels::

   SIGNOFF PASS xtc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The spare stage placed the same clusters as in the earlier runs. The
partition's ECO grew or buffered 68 slow drivers and buffered 12 SRAM outputs
in its first round, and the top's buffered 2 slow drivers. Table 3 gives the
worst paths of sign-off against release 1.0.

.. table:: Table 3. Worst paths of sign-off, release 1.0 and 1.1

   ================== ============ ============ ===================================================
   Check              1.0          1.1          Path in 1.1
   ================== ============ ============ ===================================================
   Partition setup,   +0.010 ns    +0.180 ns    ``u_taps.update_samples[17]`` to ``port_b_data[28]``
   func, slow         g-signoff-13 g-signoff-15
   Partition hold,    +0.054 ns    +0.072 ns    ``port_b_data[30]`` to ``u_update.hold[830]`` (SCD)
   fast
   Top setup,         +0.090 ns    +0.021 ns    ``u_input3/u_group_reset_stage/stage`` to
   func, slow         t-signoff-6  t-signoff-7  ``u_group3/rst_core_n``, the same path
   Top hold, fast     +0.119 ns    +0.074 ns    ``adc_data[38]`` to ``u_input1/adc_q[6]``
   ================== ============ ============ ===================================================

The partition gained 0.17 ns of setup, because the slow drivers that limited
release 1.0's worst paths now have buffers. The top lost 0.07 ns on its
reset route to group 3. The spare flops in the south band add clock load, so
the trunk's hub buffer drives 842 fF in place of 633 fF and the reset
register's clock arrives 0.105 ns later (3.703 against 3.598 ns), and the
reset net from the reset stage is 21 fF heavier. The top's worst hold moved
to a sample input: the flow's ECO read it at or above its 0.12 ns margin,
and sign-off reads +0.074 ns at the fast corner. Both levels meet their
limits with these margins, and neither was repaired further.

The project's own scripts then ran on the same layouts. All passed but the
scan chain trace, which counted the partition's 28 spare flops as flops on
no chain::

   CHECK FAIL scan_chain xtc_group spare_00_flop_0 is not a scan flop
   CHECK FAIL scan_chain xtc_group 28 of 2954 flops are on no chain

Spare flops are out of the chains by design. The trace now counts them
apart and fails if a spare is a scan flop (commit 709fcd5). Every own script
was run again on the same layouts with that trace, with ``make -k
signoff-scripts``, and all passed::

   CHECK PASS scan_chain xtc_group 2 chains 2926 flops
   CHECK PASS scan_chain xtc_top 8 chains 3692 flops
   CHECK PASS scan_shift 10 chains in 2174 cycles

6 Release runs
==============

``signoff run --release`` ran on each level on the layouts of the clean run,
the top after the partition, with the figures that the clean run recorded in
``runs/signoff.csv``::

   SIGNOFF PASS xtc_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` then built the views of both levels from the same build,
with the new spare lists, and wrote both manifests::

   HANDOFF PASS xtc_group 49 views, sign-off verdict PASS
   HANDOFF PASS xtc_top 52 views, sign-off verdict PASS

``make activity`` reproduced the activity of both sign-off runs, and
``runs/activity.rst`` is that run's excerpt.

7 Not checked
=============

Spare cells are not exercised by any test, since their outputs are open. No
metal-only change has been made with them, so the reach of 200 um and the
mix are judged by the plan of the Atikokan-XTC Specification, section 9, and
not by a patch. The top's spare share of 1.91% rests on the final cell area,
and on the cell area at global placement it was 2.37%.
