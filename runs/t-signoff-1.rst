..
   ===========================================================================
   t-signoff-1.rst  First full sign-off run of xtc_top
   ===========================================================================

============================
Top Sign-off Run 1
============================

Run t-signoff-1 is ``make signoff-top`` (``signoff run`` with 10 jobs) on the
top of t-eco-1: the outline of design review DR21, the global route of
t-grt-20, the detailed route of t-route-2 and the two-round ECO stage, with
the partition's routed views and GDS of g-route-9. The partition views were
written one corner a run. Both modes (func and shift) were judged at the
slow, typical and fast corners, with the power-virus bench
(``+test=workload``) as the workload and the five TopMetal2 taps per rail
as the supply sources. It took 39 minutes, 34 of them in DRC. The verdict
was SIGNOFF FAIL. Table 1 gives every
check that did not pass, each with its row in ``signoff/pending``.

.. table:: Table 1. Checks that did not pass in t-signoff-1

   ============ ================================================================== ===============================================
   Check        Tool's figure                                                      Cause and state
   ============ ================================================================== ===============================================
   routing      40 of 18,375 signal nets open, for example ``net450``              the ECO's antenna diodes were moved into the
                (``ANTENNA_39/A`` does not reach ``_701_/A``)                      fences after routing and not rerouted
   lvs          the same 40 nets open                                              as above
   parasitics   40 of 18,355 loaded nets without full parasitics                   as above
   antenna      40 nets over the ratio, up to 276.59 against 200 on Metal4         diodes that the ECO could not place
   ir           VDD 0.848%, VSS 3.382% against 0.8%, at tap 16's clock buffers     not yet diagnosed; the drop is at the north
                (5873.52, 1164.63 um)                                              band's east end, VSS five times VDD
   slack        func hold -0.008 ns at ``u_output0/cor_data[29]`` (fast); shift    cor_data hold is a top-level route from the
                setup -2.967 ns, ``rst_core_n`` to ``u_group3/rst_core_n``;        partition pin; the reset and register-port
                shift hold -0.673 ns, ``reg_wdata`` to ``u_host_port`` (54 pins)   paths were seen before on estimates
   electrical   7 slews up to 3.618 ns (limit 2.507) at ``wire2166/A``;            long nets in the south band that the ECO's
                ``u_input1/seq_tap[10]/Q`` at 951.5 fF (limit 600)                 one-step resize did not mend
   gatesim      every run on the synthesized top: the kernel access assertion      not yet diagnosed; the RTL runs pass
                of ``u_group0.u_port_b`` fails at 4000 ns
   crossings    71 crossings in func and 3617 in shift without a                   the top has no [[crossing]] entries yet
                [[crossing]] entry
   structure    20 unread inputs, ``reg_wdata[12]`` to ``reg_wdata[31]``           to be allowed once checked against the
                                                                                   register map
   equiv, rtl   4 partition ``scan_in[0]`` pins differ from the netlist and RTL    the chains hook them after placement
   drc          32 TopMetal2 supply pin shapes off the 5 nm grid                   the taps at x = (2k+1)W/10 are not snapped
                (``topmetal2_pin_Offgrid``); partitions judged in their own run    to the grid on the 6180.48 um die
   record       no row in ``runs/signoff.csv``                                     recorded once the level passes
   ============ ================================================================== ===============================================

Passed: lock, design, size, placement, grid, macros, corners, bench,
coverage, constrained, clocks, sdc, exceptions, power and mutants.

The project's own scripts ran on the same routed data. The scan shift
simulation passed on all 10 chains (1989 cycles, top chains of 1921 to 1925
bits with the partitions'). The clock report passed at both corners: the top's
registers spread over 0.740 ns at the slow corner, and each partition's SRAMs
lead its registers by 1.041 ns, with one hold buffer on the macro inputs of
each copy and a worst macro hold of +0.044 ns at the fast corner. The
TopMetal2 spacing check passed (54 polygons, 18 wide, no close pair). Flat
timing failed, because the 40 open nets have no parasitics. Its figures
otherwise are setup +0.055 ns (func, slow), func hold -0.084 ns (slow) and
-0.099 ns (fast), shift hold -1.027 ns (slow), and 8 unconstrained
endpoints in func.

The power-virus workload ran 26,921 clk_core cycles. Over the 65,706 nets
that it annotated, other than the clocks, a net toggled 0.138 times a cycle
on average (median 0.0007, 90th percentile 0.300), and 20,230 nets did not
toggle.

The flat IR check (``make check-flat-ir``) read the drop of both levels with
the powers of g-signoff-6 and this run, at 1.0 times power-virus power, and
failed at the top:

::

   level      rail cells   drop %  limit %       worst instance
   xtc_group  VDD  cells    0.334      0.8 pass  FILLER_199_1515
   xtc_group  VSS  cells    0.354      0.8 pass  FILLER_278_1765
   xtc_top    VDD  cells    3.702      0.8 FAIL  FILLER_311_11862
   xtc_top    VSS  cells   17.894      0.8 FAIL  FILLER_305_12222
   flat       VSS  clock   17.894      1.2 FAIL  clkbuf_4_10__f_clk_core_tap_16

Its figures are higher than the command's (0.848% and 3.382%), because it
spreads the measured power over the cells by the timer's estimate, but both
put the worst drop at the same clock buffers over partition 3 in the north
band, and both make VSS several times worse than VDD there. The top's grid
in the taller north band has not been checked yet; the maps are in
doc/pictures.

The signoff figures of this run: die 7.6394 mm2, cell area 394,600 um2,
wire length 2.2145 m, power 152.24 mW on the workload (each partition
counted at the 31.05 mW of its own run), 28,388 timed endpoints.
