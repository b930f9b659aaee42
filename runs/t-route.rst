..
   ===========================================================================
   t-route.rst  Clock tree and global route of xtc_top, t-cts-1 to t-grt-15
   ===========================================================================

===============================
Top Clock Tree and Route Record
===============================

1 Clock latency from the placed abstract (t-cts-1)
==================================================

The first clock tree of the top gave about 25 ns of latency. The top had read
the partition's placed abstract, whose ``clk_core`` pin carries a clock-tree
path of 13.66 ns written from ideal clocks, and the tree builder stretched the
register tree to 22 or 23 buffers to balance it. The top now reads the routed
views of the partition, written one corner a session, whose insertion delay is
2.04 ns.

2 Buffers in the channels (t-cts-2, t-cts-3)
============================================

The tree builder split the 6.0 x 1.2 mm die as if it were square and moved
buffers off the partitions to their edges, so 77 stood in the three 20 um
channels and 14 outside the die. Joined to the nearest fence, they overfilled
the slot-grid fence, which the partition halo cuts by one of its six rows, and
legalization stopped (DPL-0016). A trunk of ``buf_16`` stages now runs from the
pin at the south centre up the centre channel and out along both bands to 16
taps that arrive within 12 ps, and the tree builder works only below the taps.
The partition clock pins get a branch of the same shape and lead the top's
registers by the partition's insertion delay.

.. table:: Table 1. Top clock tree, before and after

   ========== ============ ============ ========= ========= =============
   Run        Depth        Partition    WNS ns    Hold ns   Result
                           pin spread
   ========== ============ ============ ========= ========= =============
   t-cts-2    18 + leaf    0.567 ns     n/a       n/a       DPL-0016
   t-cts-4    10 + leaf    0.014 ns     0.000     +0.049    legal
   ========== ============ ============ ========= ========= =============

3 Global route (t-grt-1)
========================

A short global route (three congestion iterations) after t-cts-4 read
-0.553 ns WNS and -0.106 ns hold before repair, with an overflow of 130,120,
almost all on Metal2 (116% of capacity) and Metal3 (129%). The partition view
blocks Metal1 to TopMetal1, so above a partition the top has only TopMetal2,
which runs east-west. Every north-south net of the top must therefore pass a
20 um channel or the west block, and the 22.7 um south band carries the
east-west traffic of the input slices on Metal2 and Metal3. The full run with
100 iterations was at iteration 29 after 10 minutes and slowing, and was
stopped. This is a fault in the floorplan's routing capacity, which the plan's
fix of design review DR10 assumed: it needs wider channels and bands, or routing
resources left open over the partitions, and a review of the changed plan. No
top detailed route or GDS exists yet.

4 Routing over the partitions (t-grt-2, t-grt-3)
================================================

The partition's abstract now shows TopMetal1 as drawn, so only its straps and
the signal wires over its macro column block the top there, and the top's own
TopMetal1 straps stop at the partitions. The partition keeps TopMetal1 for
crossing its macro column: a trial with its signals held to Metal2 to Metal5
could not cross the SRAMs north to south and overflowed by 6,859 in the
partition's own global route. Quick looks (five congestion iterations, the
flow's layer settings, the routed partition's views) then gave:

::

   Layer       Resource  Demand  Usage     Overflow   (t-grt-2)
   TopMetal1      34565   39075  113.05%     25971
   TopMetal2      69922   58566   83.76%     27164
   Total         612357  394768   64.47%     99742

Of the first 20,000 congested gcells, 19,174 lie over the partitions, 4,692 of
them in the southmost 100 um and fewer further north, and the nets in them are
mostly the input slices' own nets, repair buffers between them, the register
ring and the command chains of the south band. The 22.68 um band, sized by its
cells, spills its east-west traffic over the partitions. A second look with
repair buffers joining the fence nearest to their nets' cells (t-grt-3) gave
101,582, so the buffers were not the cause.

5 A taller south band (t-grt-4, t-place-3, t-grt-5)
===================================================

A south band of 45.36 um, with the partition re-derived to keep 5:1, overflowed
by 286,589 (t-grt-4). That run read the partition's placed abstract, whose
clock latency from ideal clocks made the top's hold repair add 1,956 buffers,
which joined bands on both sides of the partitions and crossed them; it is not
comparable. A band of 68.04 um stopped detailed placement, because the slot
grid's fence became 15 um wide (DPL-0017, t-place-3). With the routed
partition's views and outline kept, so that the die came out at 4.92:1, the
45.36 um band gave:

::

   Layer       Resource  Demand  Usage     Overflow   (t-grt-5)
   Metal3        143267   89977   62.80%      3615
   Metal5        233133  146850   62.99%      6211
   TopMetal1      40319   23173   57.47%     13642
   TopMetal2      70726   26025   36.80%     10031
   Total         737056  365896   49.64%     36473

The plan's band rule now sets the south band to at least 45.36 um (design
review DR20), and the partition outline is derived again for 5:1. The
remaining overflow still lies mostly over the partitions' southern halves; a
full global route with 100 congestion iterations on the new outline has not
been run.

6 On the re-derived outline (t-grt-6, t-grt-7)
==============================================

With the partition on the outline of DR20 there are no routed views yet, so
the top read views written from the partition's clock-tree database, one
corner a session, whose clock latency made the top's hold repair add only 9
buffers. The quick global route (five congestion iterations) gave 25,136
overflow (t-grt-6). The congestion still lay over the partitions' southern
200 um, led by the input slices' own nets, the register ring and the command
chains. Spreading the input slices under their whole partition, less 40 um,
at about 0.27 instead of 0.54, gave 20,023 (t-grt-7):

::

   Layer       Resource  Demand  Usage     Overflow   (t-grt-7)
   Metal3        144547   87790   60.73%      1924
   Metal5        234225  137928   58.89%      3123
   TopMetal1      48857   25760   52.73%      9403
   TopMetal2      88498   20349   22.99%      4141
   Total         754815  352253   46.67%     20023

TopMetal2 is less than a quarter used, while TopMetal1 overflows: the band's
traffic climbs over the partitions for want of east-west tracks in the band,
whose own TopMetal2 is taken by the supply pair on the core's edge.

A trial with the TopMetal2 supply pairs moved off both bands, the lowest pair
just above the south band, gave 21,739 (t-grt-8), no better, with TopMetal1
still the most overflowed layer (11,789) and TopMetal2 a fifth used. The
detours climb over the partitions on TopMetal1 between the partitions' own
straps, which is where capacity runs out. The candidates left are a taller
south band, about 68 um, which needs the slot grid's fence to keep a minimum
width (at 68.04 um it came out 15 um wide and stopped detailed placement,
t-place-3), and moving the command chains to the north band, which needs the
partition's command pins on its north edge.

A south band of 68.04 um, with the slot grid's fence held to at least
40.32 um and the partition's outline kept (so 4.92:1), gave 62,725 at the
same five iterations (t-grt-9), with Metal3 and TopMetal1 both heavily
overflowed. Quick looks of five iterations have moved by a factor of two or
three between trials whose changes were small, so they rank large changes
only; the full global route of 100 iterations on the new outline is the
figure to judge by.

7 Full global route on the new outline (t-grt-10)
=================================================

``make grt-top`` on the top of t-cts-8, with the routed partition views of
g-route-5 and the flow's settings, stopped after 83 of its 100 congestion
iterations in 24 minutes:

::

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   Layer       Resource  Demand  Usage     Overflow
   Metal3        175439  112307   64.01%       704
   Metal5        234225  129737   55.39%      2186
   TopMetal1      42386   27993   66.04%     11672
   TopMetal2      73738   19145   25.96%      4553
   Total         764476  395557   51.74%     20119
   [ERROR GRT-0116] Global routing finished with congestion.

The full run ends where the quick look of t-grt-7 began, with the overflow
mostly on TopMetal1 over the partitions next to the south band. The top has no
global route without overflow yet, so no detailed route, GDS or sign-off run.

8 Traffic along the bands
=========================

Counting the signal nets of the placed top (t-place-4) that cross a vertical
cut gives the through traffic that each band must carry. The south band
carries 118 to 124 nets across each channel (the register ring and the
command chains of the input slices), against 50 to 57 in the north band; 8
to 18 nets at each channel have pins in both bands. A cut through the middle
of partition 0 is crossed by 97 south-band nets, 152 north-band nets and 64
nets with pins in both bands, which must cross the partition north to south.

::

   cut x=1578: south 118 north 57 both 18
   cut x=3081: south 123 north 55 both 13
   cut x=4584: south 124 north 50 both 8
   cut x=827:  south 97  north 152 both 64

At 45.36 um and the flow's derating, the south band has about 70 Metal3 and
100 Metal5 tracks and no TopMetal2, so the through traffic alone takes about
70% of its east-west tracks before the input slices' own wiring. This is the
figure behind the overflow of t-grt-10, and it sizes the next trial: about
260 east-west tracks, or a band of about 68 um once the slot grid's fence has
a minimum width, or half the chains moved to the north band.

9 Scan chains across the partitions (t-grt-11)
==============================================

The top's chains were cut from one serpentine across the die in stripes of
50 um, so each stripe ran from the south band up to the north band and back.
In the placed top of t-cts-8, 107 scan nets and 34 partition scan hops ran
north to south over the partitions, against 18 functional nets. The chains
now stay in their partition's column: chain 2g takes the south band under
partition g (and the west block for g = 0) and passes through the
partition's chain 0 where the serpentine reaches its scan pins, and chain
2g+1 enters the partition's chain 1 first and then takes the north band.
The partition's own order is unchanged. The chains hold 649, 623, 240,
580, 224, 576, 224 and 576 of the top's flops.

The full global route of this top (t-grt-11) still overflowed, by 34,822,
with the north band over partition 0 now the worst region. The scan nets were
not the cause of the overflow.

10 Macro extension at the top (t-grt-12)
========================================

The flow set a macro extension of two global-route cells for both levels,
which keeps room at the SRAMs' pin clusters in the partition. At the top the
extension applies to every obstruction of the partition's abstract: it grew
the partitions' Metal1 to Metal5 blockage by 14.4 um into the bands, closed
the 20.16 um channels below TopMetal1, and widened each of the partitions'
5 um TopMetal1 straps to about 34 um. Two quick global routes of the same
database (two congestion iterations) show the effect:

::

   Extension   Metal5 resource   TopMetal1 resource   Overflow
   2               234,225             42,187           34,212
   0               303,288            101,302            9,003

The top now routes with no extension. The full route (t-grt-12) fell to
8,681, all of it in the first column: the north band over partition 0 and
the south band at x = 700 to 1000 um. The output slice of partition 0 had
twice the wire of the other three (309,750 um of x span against 118,617 to
157,324 um), and up to 357 of its nets crossed one vertical cut, against
about 260 east-west tracks in the 68.04 um band.

11 North band and west block (t-grt-13)
=======================================

The north band now has a routing minimum of 90.72 um, set in the top's
floorplan after the partition outline was derived, since that outline is
already routed and signed off. The die grows to 1236.06 um, and the west
block takes the width that keeps it at 5:1 (158.40 um). The west block's
cells keep their 60 um fence along the die edge, so the added width is an
open channel. Metal3 is derated 0.25 at the top, where there are no macro
pins, instead of the partition's 0.35.

::

   floorplan: die 6180.48 x 1236.06 um, north band 90.72 um, south band 45.36 um, west block 158.40 um, channels 20.16 um

The full global route (t-grt-13) ended at 2 overflows after its 100
congestion iterations, at 27.9% of the resources:

::

   Layer       Resource  Demand  Usage     Overflow   (t-grt-13)
   Metal3        296802  134788   45.41%         1
   TopMetal1     111148     881    0.79%         0
   TopMetal2      82113     974    1.19%         1
   Total        1224937  341281   27.86%         2

Both lie at x = 4723 um, beside partition 3's pins, one of them on a
TopMetal2 cell with no capacity over the partition. A 7.2 um cell holds one
or two TopMetal2 tracks at the 4 um pitch, so the 0.15 derating left no
track in every other row.

12 Global route without overflow (t-grt-14, t-grt-15)
=====================================================

With no derating on TopMetal2 at the top, t-grt-14 ended at 1 overflow,
again at x = 4723 um on the die's south edge. The pin placer had packed the
32 sample bits of partition 3 at the west end of their range (x = 4693 to
4738 um, 1.44 um apart), and their input buffers sat there, 600 to 800 um
from the input slice's registers, so the 32 nets ran east along the die edge
in one bundle. The sample and corrected-sample buses are now spread along
their partitions, 100 um in from each end, west to east in bit order.

The full global route of t-grt-15 has no overflow, after 9 congestion
iterations:

::

   Layer       Resource  Demand  Usage     Overflow   (t-grt-15)
   Metal2        101576   40475   39.85%         0
   Metal3        296802  125100   42.15%         0
   Metal4        250440   32523   12.99%         0
   Metal5        382858   99750   26.05%         0
   TopMetal1     111148    1158    1.04%         0
   TopMetal2     143314    2727    1.90%         0
   Total        1286138  301733   23.46%         0

13 Scan ports and antenna diodes (t-grt-16 to t-grt-19)
=======================================================

With the chains in their columns, the far chains start and end up to 4.7 mm
from their ports on the west edge. The flow had given the scan ports half the
func period, so its repair buffered those wires where they crossed the
partitions and legalization moved the buffers up to 1.1 mm; the setup repair
still ended at -0.181 ns on ``u_group2/scan_in[1]``. The flow now gives the
ports 0.75 ns of the func period (sign-off's shift mode keeps 20 ns). The
global route of t-grt-16 then had no overflow, after 42 iterations, and the
stage read -0.066 ns and a hold of -0.088 ns before repair.

That run and the next stopped in antenna repair. ``repair_antennas``
legalizes its own diodes, but every placed cell of the top belongs to a
fence: two diodes found no site within reach (DPL-0036, t-grt-16). Joined
to fences, 15 and then 7 diodes still stood outside them (DPL-0008, t-grt-17,
t-grt-18), because ``repair_antennas`` places its diodes FIRM, which the
placer never moves (ODB-0359 on moving one). At the top the diodes are now
released, joined to the nearest fence and moved into it before the placer
legalizes them again.

With the diodes released (t-grt-19), the stage ended at 0.000 ns and +0.034 ns
of hold on global-route estimates, and its detailed route (t-route-1) took
7 minutes with no router violation after two antenna rounds. Its design-rule
report still showed two faults that sign-off would fail:

::

   test_mode                               2.51    7.95   -5.44 (VIOLATED)
   clkbuf_0_clk_core_tap_13/X                 8     16     -8 (VIOLATED)

Case analysis holds ``test_mode`` constant in the flow, so repair left its
net alone, and the port drove the whole die and its diodes. The flow now
releases the case while it buffers the ports and repairs design rules at
placement. Under the eight taps with over 64 leaf drivers, the tree
builder's first buffer drove 16 others; after the tree, such a buffer keeps
the first share of its loads and each further share gets a copy of it on
its own input net (8 copies). Run t-grt-20 has no overflow, 0.000 ns and
+0.052 ns on estimates, and no fanout miss; five slew misses of up to
0.92 ns remain on long nets in the south band, which the ECO's one-step
resize is meant to mend.

14 Detailed route and ECO (t-route-2, t-eco-1)
==============================================

The top of t-grt-20 routed in 8 minutes on 8 threads with no router
violation (t-route-2). Three antenna rounds left 27 nets over the ratio. The
ECO stage first stopped in legalization: its hold and partition-input
buffers found no site outside the fences (DPL-0036), and the cells that it
grew for slew stood over their neighbours (DPL-0033), because the top's
cells come FIRM out of the fences and the placer never moves them. New
cells now join the fences, and at a fenced level every cell may move and
each one that moved is rerouted. The two rounds then gave:

::

   stage eco_start: wns 0.000 ns, tns 0.00 ns, hold -0.015 ns, cell area 390700 um2, cells 18563
   eco: 300 new or resized cells, 633 nets rerouted            (round 1, 16 minutes)
   eco: 226 new or resized cells, 330 nets rerouted            (round 2, 6 minutes)
   eco: 0 router violations
   stage eco: wns 0.000 ns, tns 0.00 ns, hold 0.023 ns, cell area 394601 um2, cells 19086

Its antenna rounds failed to place diodes in every round (DPL-0036), and
the diodes that were then moved into the fences were not rerouted to their
nets. Sign-off found these 40 nets open (run t-signoff-1). The fix is to
reroute those nets after the move, or to keep the diodes that cannot be
placed out of the post-route rounds; neither has been run.
