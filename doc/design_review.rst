..
   ===========================================================================
   design_review.rst  Faults found in the plan and their fixes
   ===========================================================================

===============================
Atikokan-XTC Design Review
===============================

1 Method
========

The plan was reviewed twice before design work by readers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it by hand, recomputed its budgets and reported only faults that they
could show. Nothing was simulated in either review. Each fault below was fixed in
the plan or in the Atikokan-XTC Specification and Interface documents, and each
row names the bench run or script that covers it. Bench runs are named by their
``+test=`` argument.

2 Findings
==========

Table 1 lists the findings of both reviews.

.. table:: Table 1. Review findings

   ===== ================================================ ======== ================================================ ==================================
   ID    Failing case                                     Severity Fix                                              Covered by
   ===== ================================================ ======== ================================================ ==================================
   DR1   words 5 cycles apart made slot n+2 read the      serious  4-cycle slot grid set by the first word;         ``spacing``; bench SRAM model
         word that port B wrote for slot n                         off-grid words dropped with a sticky flag        flags any port A/B collision
   DR2   with two bypasses the lag was 3 slots for one    serious  visibility defined by slot; port B writes        ``calib``
         source and 2 for the others                               between the reads of slots t+2 and t+3
   DR3   a kernel handshake registered both ways was      serious  one-cycle request pulse, fields held until a     ``kernel``; RTL assertion of one
         accepted twice and a read took a stale ack                one-cycle acknowledge, one outstanding           ``krn_ack`` per ``krn_req``
   DR4   a stale computed word overwrote a host's         serious  computed words serve two slots only and are      ``kernel``
         kernel write in the next window                           cleared by kernel writes and BIST
   DR5   continuous calibration starved a kernel access   serious  no window opens while an access is pending;      ``starve``
                                                                   skipped fires are counted
   DR6   a core reset in mid-transfer repeated a write    serious  core-ready flag; open transfer ends with the     ``reset_core``
         or broke the four-phase sequence                          error flag
   DR7   an asynchronous clear of port B pins gave a      serious  macro-pin flops have no reset; enables cleared   ``reset_core``; structural check of
         partial write                                             synchronously                                    macro-pin flops
   DR8   a word in flight at BIST end read BIST data      minor    drain before BIST; words marked invalid until    ``bist``
         and left valid                                            the multiplexer returns
   DR9   the first outline left no room for the top       serious  outline derived from geometry and measured       floorplan run; floorplan check
                                                                   areas
   DR10  20 um bands cannot carry the top's buses         serious  long buses on TopMetal2 over the partitions      top global route; TopMetal2
                                                                                                                    spacing check
   DR11  clock-tree IR limit not shared between levels    serious  0.8% at the top, 0.4% in a group for clock       flat IR scripts
                                                                   cells
   DR12  0.5 ns early macro clock left hold short         minor    macros clocked about 1.0 ns early                hold at macro pins after the tree
   DR13  back-to-back windows in one zone: slot 12 used   serious  computed words matched by zone, phase and slot   ``calib``
         the read word as base and lost slots 10 and 11            age, kept across window boundaries
   DR14  an asynchronous core reset cleared the logic     serious  reset asserted on a clock edge from a register;  ``reset_core``; structural check of
         feeding macro-pin flops in mid-cycle, so a                macro enables cleared one edge after the         macro-pin flops
         mixed word could be written                               logic that feeds them
   DR15  after a port reset alone, an old kernel access   serious  port-side synchronizers keep no reset; the       ``resets``
         answered the next request                                 front end waits until the core is idle
   DR16  a window counted in words never ended when       serious  windows counted in slots, empty slots included   ``starve``
         samples stopped, so the register port hung
   DR17  tap delays across an empty slot were undefined   serious  tap windows shift once per slot, 0 for an empty  ``spacing``
         and trained the wrong tap                                 slot or an invalid word
   DR18  a kernel write during BIST was acknowledged      serious  kernel accesses during BIST end with the error   ``bist``
         and lost                                                  flag and no effect
   ===== ================================================ ======== ================================================ ==================================

3 Findings from the flow
========================

Three further faults in the plan showed only when the top was first routed.
They are fixed in the Atikokan-XTC Specification, sections 6 and 8.1, and
Table 2 gives them in the same form.

.. table:: Table 2. Findings from the flow

   ===== ================================================ ======== ================================================ ==================================
   ID    Failing case                                     Severity Fix                                              Covered by
   ===== ================================================ ======== ================================================ ==================================
   DR19  the partitions blocked Metal1 to TopMetal1, so   serious  the partition's abstract shows TopMetal1 as      top global route
         the top's north-south nets had only the 20 um             drawn, so the top routes north to south between
         channels and overflowed by 130,120 (run                   the partition's straps and its few TopMetal1
         t-grt-1)                                                  wires
   DR20  the south band, sized by its cells at 22.68 um,  serious  south band at least 45.36 um tall; input         top global route
         could not carry the input slices and the                  slices spread under their whole partition
         command chains the length of the die, and the
         route spilled over the partitions (t-grt-2)
   DR21  the flow's macro extension grew every            serious  no macro extension at the top; top chains        top global route
         obstruction of the partition abstract into the            stay in their partition's column; north band
         bands and channels; the top's chains crossed              at least 90.72 um, west block widened to keep
         the partitions in every 50 um stripe; the                 5:1; sample and corrected-sample pins spread
         output slices overflowed the 68.04 um north               along their partitions (t-grt-11 to t-grt-15)
         band (t-grt-11, t-grt-12)
   ===== ================================================ ======== ================================================ ==================================
