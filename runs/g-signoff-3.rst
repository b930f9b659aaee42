..
   ===========================================================================
   g-signoff-3.rst  Sign-off runs 3 to 7 of xtc_group, new outline
   ===========================================================================

===============================
Partition Sign-off Run 3
===============================

Run g-signoff-3 is ``make signoff-group`` (``signoff run`` with 8 jobs) on
the partition of run g-route-5: the outline of design review DR20, 1482.72 x
1084.86 um, clock gate copies of at most 4 flops, Metal3 derated 0.35 in
global routing, and the ECO stage on the routed database (flow of commit
dbad5d5, RTL unchanged since the freeze). It took about 17 minutes. The
verdict was SIGNOFF OPEN with 25 checks passed, DRC, LVS, antenna, routing,
equivalence, gate simulation, crossings, IR drop, power, coverage and mutants
among them. Table 1 lists the rest, each with its row in the pending list.

.. table:: Table 1. Checks that did not pass in g-signoff-3

   =========== ========================================================================= ==========================================
   Check       Tool's figure                                                             Cause and state
   =========== ========================================================================= ==========================================
   slack       setup -0.186 ns at the slow corner, ``update_samples[27]`` to             the ECO's reroute cost 0.19 ns against the
               ``port_b_data[32]``; 3 of 7003 endpoints, TNS -0.33 ns; hold +0.050 ns    estimate that its repair saw
   clocks      clock-pin slew 183.96 ps at typical (limit 150), 64 of 2926 pins          leaf buffers trimmed down to ``buf_1``
               (was 1120 of 2926 at 206 ps in g-signoff-2)
   electrical  ``B_DIN[10]`` and ``B_DIN[7]`` of macro 3 at 0.641 and 0.609 ns (limit      nets rerouted by the ECO after its own
               0.595); ``B_DOUT[31]`` of macro 2 at 64.58 fF (limit 64)                  design-rule check
   record      no row in ``runs/signoff.csv``                                            recorded once the level passes
   =========== ========================================================================= ==========================================

The flow's own timing read -0.397 ns after routing and -0.186 ns after the
ECO, the same as sign-off's. Commit 6f01405 keeps the leaf buffers at
``buf_2`` or larger and sets the ECO's setup margin to 0.2 ns; its run is next.

Power on the power virus (``+test=workload``, func mode, typical corner, all
77,532 pins annotated from the run's activity) is given below, with the drop
that the command computes for the partition fed at its own TopMetal1 pins.

::

   power total       30.69 mW   internal 23.46, switching 7.23, leakage 0.006
   by group          clock 8.04, sequential 9.82, combinational 3.56, macros 9.28
   ir drop/VDD       0.125 % (at most 0.8), 1.5 mV at clkbuf_leaf_84_clk_core_registers
   ir drop/VSS       0.085 % (at most 0.8), 1.02 mV at clkbuf_5_15_0_clk_core_registers
   port skew         0.310 ns at the slow corner (at most 0.5), 0 of 2725 port registers over

Both worst drops sit at clock-tree cells, within the partition's 0.4% share for
clock-tree cells of design review DR11. The flat drop from the top's five taps
needs the routed top and has not been computed.

Run 4 (g-signoff-4)
===================

Run g-signoff-4 is the same command on the partition of g-route-6 (flow of
commit 6f01405: leaf buffers at ``buf_2`` or larger, ECO setup margin
0.2 ns). The routed partition read -0.667 ns after routing and -0.016 ns
after the ECO, which resized 73 cells and rerouted 202 nets. Clock-pin slew
came down to 125.37 ps at typical, with no pin over, and the macro output load
to within its limit, so both checks passed and their pending rows had to go.
The verdict was SIGNOFF FAIL only for those two stale rows; on its own figures
the partition was open in three checks:

::

   OPEN  slack        setup -0.01599 ns, error_negative[0] to port_b_data[8]; 2 of 7003 endpoints, 0.02093 ns in all
   FAIL  electrical   B_DIN[9] of macro 3 at 0.6083 ns, B_DIN[17] of macro 0 at 0.5952 ns (at most 0.5952)
   OPEN  record       runs/signoff.csv has no row for xtc_group
   power 31.05 mW, IR drop 0.123% (VDD) and 0.101% (VSS), clock skew 0.446 ns, port skew 0.265 ns

The ECO stage now runs twice, the second round from the first one's
extraction, and also grows every driver of a macro input whose slew is over
0.5 ns; its run is next.

Run 5 (g-signoff-5)
===================

Run g-signoff-5 is the same command on the partition after the two-round ECO
(g-route-7: the second round started from -0.016 ns and ended at 0.000 ns in
the flow's timing, 15 cells resized, 60 nets rerouted). Setup was met, so the
slack check failed only on its stale pending row; 26 checks passed.

::

   setup +0.0486 ns, hold +0.0488 ns, power 31.05 mW, IR drop 0.123%, clock-pin slew 125.37 ps
   OPEN  electrical   B_DIN[9] of macro 3 at 0.6083 ns, B_DIN[17] of macro 0 at 0.5952 ns (at most 0.5952), slow corner
                      A_CLK and B_CLK of macro 4 at 0.3913 ns (at most 0.38), fast corner

The two data inputs are driven by ``o21ai_1`` cells, which come in one size
only, so the ECO's growth step passed them over; it now puts a ``buf_4``
beside such a macro pin. The clock pins belong to the macro branch, where the
tree builder had two ``buf_16`` leaves drive five pins each, up to 900 um
apart; each SRAM now gets its own ``buf_8`` beside its clock pins. Both
changes are in the run that follows.

Own macro clock buffers (g-route-8)
===================================

A run with a ``buf_8`` of its own beside each SRAM's clock pins and the ECO's
macro-input buffers (9 of them) left the macro clock only 0.625 ns ahead of
the registers after routing (0.550 to 0.737 ns by pin), against 1.193 ns at
the tree: the extra buffer level added delay that the trim at global route did
not win back. The macro read path to ``u_port_b.macro_field[9]`` then missed
by 0.301 ns after both ECO rounds, so the per-macro buffers were taken out
again and no sign-off run was made on that layout. The fast-corner slew at
macro 4's clock pins stays open.

Run 6 (g-signoff-6)
===================

Run g-signoff-6 is the same command on the partition of g-route-9: the tree
of g-route-7 again (macro lead 1.041 ns after the ECO, 0.944 to 1.133 ns by
pin) and the two-round ECO, whose first round put a ``buf_4`` beside 7 macro
data inputs behind one-size drivers. The verdict was SIGNOFF OPEN with 27
checks passed, slack among them:

::

   setup +0.0546 ns, hold +0.0487 ns, power 31.05 mW, IR drop 0.123% (VDD), 0.101% (VSS)
   clock-pin slew 125.37 ps, clock skew 0.447 ns, port skew 0.265 ns
   OPEN  electrical   A_CLK and B_CLK of macro 4 at 0.3888 ns (at most 0.38), fast corner
   OPEN  record       runs/signoff.csv has no row for xtc_group

The one open figure is the macro branch of the clock tree, where two tree
leaves drive five SRAM clock pins each; a buffer per macro mended the slew
but cost 0.4 ns of macro lead (g-route-8), so that branch needs its trim run
again after such buffers before it can pass.

Macro clock leaves by ECO (g-route-10, g-signoff-7)
===================================================

The tree builder ends the macro branch after one level, and its two leaf
buffers (``buf_16``) drive the clock pins of two or three SRAMs each along
870 um of the macro column. A trial on a separate build of the routed
partition of g-route-9 split those leaves in the ECO's first round: each
leaf kept the pair of SRAMs nearest to it, and every other pair got a copy
of the leaf on the leaf's input net, beside its clock pins (4 copies). The
SRAMs so stayed at the same depth in the tree, and the macro lead rose to
1.084 ns (1.066 to 1.122 ns by pin), against 0.625 ns with a buffer level of
its own per SRAM (g-route-8).

``signoff run`` on that layout (g-signoff-7) passed the clock-pin slew of
every SRAM at every corner, so the electrical check failed only on the
pending row that no longer matched. Setup failed by 0.059 ns on the path
that has bound since g-signoff-3:

::

   FAIL  slack  setup/func/slow_1p08V_125C: -0.059456 ns (at least 0),
                u_taps.update_samples[27]$_DFF_PN0_/Q to port_b_data[32]$_DFF_P_/D

The path has a ``nand2_2`` on a 0.18 pF net (1.09 ns). The ECO's repair saw
it met on its own estimate in each round, and every reroute gave back
-0.06 ns; a third round, and buffering in the first round, changed nothing.
The trial was not kept, so the partition stays at g-signoff-6 with macro 4's
fast-corner clock slew open. The leaf split itself works; what it needs is
a setup repair on this path that the ECO's estimate can see.
