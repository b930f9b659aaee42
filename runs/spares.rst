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
placed stage, and saves ``spares.odb``. On the release 1.0 netlists it placed
these clusters (g-route-16 and t-route-9)::

   spares: lms_update, 168 registers, clusters up to 12
   spares: port_b, 83 registers, clusters up to 15
   spares: update_base, 160 registers, clusters up to 17
   spares: 28 clusters, 4776 um2, 1.40% of 341256 um2 of placed cells

   spares: monitors, 1792 registers, clusters up to 29
   spares: bist, 67 registers, clusters up to 29
   spares: 46 clusters, 7845 um2, 2.37% of 330382 um2 of placed cells

The top's share reads 2.37% against its cell area at global placement. Repair,
the tree and the hold buffers add about a fifth, and the floorplan check holds
the share on the final layout, where it is {T_SHARE} (section 4).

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
   {G_RUN}      {G_SLACK} {G_PATH}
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
