..
   ===========================================================================
   interface.rst  Atikokan-XTC ports, registers and ordering rules
   ===========================================================================

===============================
Atikokan-XTC Interface
===============================

Atikokan-XTC receives 16 ADC samples every fourth clk_core cycle, subtracts the
optical crosstalk of the other channels of each lens group and the internal
reflection ghost of each channel, and passes 16 corrected samples to the peak
detector a fixed 15 cycles later. A four-phase register port on clk_reg loads and
reads the kernels, controls calibration and BIST, and reads status and monitors.
This document gives everything that is visible at the ports of ``xtc_top``.

The 150 MHz speed grade of the block has the same ports and behaviour, with
two differences: ``clk_core`` runs at 150 MHz, and a word leaves 16 cycles
after it was presented instead of 15 (section 2.4). The Atikokan-XTC
Specification, section 11, gives the grade.

1 Ports
=======

Table 1 lists the ports of ``xtc_top``. Channel ``c`` occupies bits
``[8c+7:8c]`` of ``adc_data`` and ``[10c+9:10c]`` of ``cor_data``. Group ``g``
holds channels ``4g`` to ``4g+3``.

.. table:: Table 1. Top-level ports

   ============== ===== ===== ========== ==============================================
   Port           Dir   Width Clock      Function
   ============== ===== ===== ========== ==============================================
   clk_core       in    1                core clock, 133 MHz
   clk_reg        in    1                register port clock, 20 MHz
   rst_core_n     in    1     async      core reset, active low
   rst_reg_n      in    1     async      register port reset, active low
   adc_valid      in    1     clk_core   sample word valid
   adc_data       in    128   clk_core   16 unsigned 8-bit ADC codes
   cor_valid      out   1     clk_core   corrected word valid
   cor_data       out   160   clk_core   16 signed 10-bit corrected samples
   beam_fire      in    1     clk_core   laser-fire strobe, 1 to 4 cycles
   beam_zone      in    6     clk_core   scan zone, valid with beam_fire
   reg_req        in    1     clk_reg    four-phase request
   reg_we         in    1     clk_reg    write enable, held with reg_req
   reg_addr       in    16    clk_reg    word address, held with reg_req
   reg_wdata      in    32    clk_reg    write data held with reg_req, [31:12] ignored
   reg_ack        out   1     clk_reg    four-phase acknowledge
   reg_rdata      out   32    clk_reg    read data and error flag
   test_mode      in    1     static     test clocking and reset bypass
   scan_en        in    1     clk_core   scan shift enable
   scan_in        in    8     clk_core   scan chain inputs
   scan_out       out   8     clk_core   scan chain outputs
   ============== ===== ===== ========== ==============================================

In functional operation ``test_mode`` and ``scan_en`` are held at 0. Cycle
numbers below count clk_core rising edges at the pins. An input "in cycle c" is
sampled by the edge that ends cycle c, and an output "in cycle c" is driven
after the edge that starts it.

2 Sample stream
===============

2.1 Slot grid
-------------

Sample words lie on a grid of 4-cycle slots. The first word accepted after the
core leaves reset, in cycle ``g0``, sets the grid. Slot ``s`` starts in cycle
``g0 + 4s`` and its word, if any, is presented in that cycle. A slot without a
word is an empty slot. A word presented in a cycle that is not a slot start is
an off-grid word. It is dropped, it produces no output, and it sets the sticky
flag ``STATUS.off_grid``. The grid runs on through empty slots and never
changes until the next core reset.

2.2 Conditioning
----------------

Each channel ``c`` has an 8-bit dark level ``DARK[c]``. The conditioned sample of
a word is ``d_c = max(x_c - DARK[c], 0)``, an unsigned 8-bit value. In the
equations below ``d_c[t]`` is the conditioned sample of channel ``c`` in slot
``t``. It is 0 for an empty slot, for a slot before ``g0`` and for a word that
is marked invalid during BIST (section 5.2).

2.3 Correction
--------------

The coefficients of a group form a kernel store of 64 zones. For zone ``z``,
source channel ``s``, victim channel ``v`` (both within the group) and tap ``k``
(0 to TAPS-1, TAPS = 4), the coefficient ``C[z][s][v][k]`` is signed 10-bit with
LSB 2^-9. The tap sample is

* ``a(s, v, k, t) = d_s[t-k]`` when ``s != v``,
* ``a(v, v, k, t) = d_v[t-k-1]`` for the channel's own ghost kernel.

For the word in slot ``t`` with zone ``z`` and the kernel ``K`` that slot ``t``
reads (section 3.2), the victim sum is
``S_v = sum over s, k of K[z][s][v][k] * a(s, v, k, t)``, a signed 22-bit value.
The corrected sample is

``y_v = sat10(2*d_v[t] - floor((S_v + 128) / 256))``

where ``sat10`` clamps to the range -512 to 511. The output LSB is half an ADC
LSB.

2.4 Output timing
-----------------

Every accepted word presented in cycle ``c`` gives exactly one output word with
``cor_valid`` high in cycle ``c + 15`` (``c + 16`` in the 150 MHz grade). No other cycle has ``cor_valid`` high.
While ``cor_valid`` is low, ``cor_data`` holds the last corrected word (0 after a
core reset). The latency is the same for every word, so output words are spaced
exactly as the input words were.

3 Zones, calibration and the LMS update
=======================================

3.1 Fires and zones
-------------------

A fire is a cycle ``c`` with ``beam_fire`` high in which it was low in cycle
``c - 1``, the first cycle of a strobe (section 3.5). Its slot ``f`` is the
first slot that starts 4 or more cycles after it (``g0 + 4f >= c + 4``). The
fire sets the zone to ``beam_zone`` of cycle ``c`` for slot ``f`` and every
later slot until the next fire.
The same rule places fires before ``g0``, but such a fire opens no window. The
zone is 0 after a core reset.

A fire opens a calibration window when ``CTRL.cal_en`` is 1 and no kernel access
is pending (section 4.5). ``WIN_START``, ``WIN_LEN`` and ``MU`` are taken at the
fire. The window covers slots ``f`` to ``f + WIN_START + WIN_LEN - 1`` and its
calibration slots are ``f + WIN_START`` to ``f + WIN_START + WIN_LEN - 1``. A
window with ``WIN_LEN`` = 0 has no calibration slot. A fire whose slot falls
inside an open window ends that window after slot ``f - 1``, whether or not it
opens the next one. A window is open from its fire until it ends. A fire
that finds ``CTRL.cal_en`` at 1 and a kernel access pending opens no window and
increments ``SKIP_COUNT``. Windows are counted in slots, empty slots included,
so every window ends without samples.

A calibration word is an accepted word in a calibration slot. Only calibration
words update the kernels.

3.2 Kernel visibility
---------------------

Every kernel access and update is defined by slot. Let ``K_t`` be the kernel
store after every update from slots up to ``t`` has been applied in slot order.
The word in slot ``t`` is corrected with ``K_(t-3)``: the update from slot
``t`` is in the kernel read for slot ``t+3`` and every later slot, and in no
earlier one.

3.3 Update
----------

For a calibration word in slot ``t`` the wanted output is 0, so the error of
victim ``v`` is the unsaturated residual
``e_v = 2*d_v[t] - floor((S_v + 128) / 256)``. The update of every coefficient
of victim ``v`` in the word's zone ``z`` is

``C[z][s][v][k] = sat10(C[z][s][v][k] + sgn(e_v) * (a(s, v, k, t) >> MU))``

with ``sgn(0) = 0`` and ``MU`` as taken at the window's fire. The update is
applied to the newest value of the coefficient, which includes the updates from
slots ``t-1`` and ``t-2`` although slot ``t`` was corrected without them. This
holds across a window boundary.

3.4 Monitors
------------

For every channel the monitors gather over the calibration words of a window:
the sum of ``|y_c|`` (``MON_SUM``), the number of words (``MON_COUNT``) and the
largest ``|y_c|`` (``MON_PEAK``). A window ends after its last slot or when a
fire ends it early. At the end of every window the three figures are copied to
the monitor registers and the accumulators are cleared, so a window without a
calibration word reads 0 in all three. The registers change within 20 cycles
after the window's last slot starts, and for a window without slots within 20
cycles after slot ``f - 1`` starts, ``f`` being the slot of its fire.

3.5 Strobes
-----------

``beam_fire`` may be driven as a strobe of 1 to 4 cycles with ``beam_zone``
held for the whole strobe. Only the strobe's first cycle is a fire (section
3.1), so a held strobe opens, ends or skips one window, increments
``SKIP_COUNT`` once and sets the zone once. A one-cycle strobe behaves exactly
as in release 1.1, which took every cycle with ``beam_fire`` high as a fire.

Two strobes give two fires when at least one cycle with ``beam_fire`` low lies
between them, so the shortest spacing of two fires is 2 cycles. Strobes with
no low cycle between them are one strobe. Section 3.1 decides what each fire
does, and two fires for the same slot act as they do there.

The pin counts as low in the cycles that a core reset ignores (section 6.2).
A strobe that is high in cycle ``r + 3`` and still high in cycle ``r + 4``,
when the core leaves reset, therefore gives one fire, in cycle ``r + 4``.

4 Register port
===============

4.1 Handshake
-------------

The port works on the rising edge of ``clk_reg``. It samples ``reg_req``,
``reg_we``, ``reg_addr`` and ``reg_wdata`` on that edge, and ``reg_ack`` and
``reg_rdata`` change only after it. With ``test_mode`` high the rising edge of
``clk_core`` takes its place (section 7).

The port is a four-phase handshake on clk_reg. The host raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, waits for ``reg_ack`` high,
lowers ``reg_req``, and waits for ``reg_ack`` low before the next request. The
fields must stay stable while ``reg_req`` is high. ``reg_rdata`` is valid while
``reg_ack`` is high and is 0 while it is low. Bit 31 of ``reg_rdata`` is the
error flag, bits 30:0 carry read data, and a write returns 0 in bits 30:0.

A transfer ends with the error flag set, and without effect, when its address is
unmapped, when it is a kernel access during BIST (section 5.2), or when the core
is reset while it is open (section 6.2). Such a transfer returns 0 in bits 30:0.
A register write takes effect in the core before ``reg_ack`` rises, and
``reg_ack`` rises at most 4 clk_reg cycles after the core has completed the
access. Apart from the waits of sections 6.2 and 6.3, a transfer other than a
kernel access is answered within 11 clk_reg cycles after ``reg_req`` rises, and
within 8 once ``rst_core_n`` has been high for 8 clk_reg cycles. In test mode
these bounds are 39 and 23 clk_core cycles, the second once ``rst_core_n`` has
been high for 20 cycles.

4.2 Address map
---------------

Table 2 gives the address map. Bits that no field of a register covers are
ignored on write and read as 0. A write to a read-only register or field is
answered normally and has no effect. No register has a field above bit 11 of the
write data, so ``reg_wdata[31:12]`` is ignored by every write.

.. table:: Table 2. Register map

   ============= ============== ==== =================================================
   Address       Name           Type Fields
   ============= ============== ==== =================================================
   0x0000-3FFF   KERNEL         RW   [9:0] coefficient, read sign-extended to [30:0]
   0x4000        CTRL           RW   [0] cal_en; [1] bist_start (W1S, reads BIST busy)
   0x4001        WIN_START      RW   [11:0] window start offset, slots
   0x4002        WIN_LEN        RW   [11:0] calibration slots per window
   0x4003        MU             RW   [3:0] LMS step shift
   0x4004        STATUS         RW   [0] off_grid (W1C); [1] bist_busy (RO); [2] bist_done (W1C)
   0x4005        SKIP_COUNT     RW   [15:0] fires skipped, saturates; any write clears
   0x4006        BIST_FAIL      RO   [19:0] macro failed, bit 5g+m for macro m of group g
   0x4100+c      DARK[c]        RW   [7:0] dark level of channel c (c = 0 to 15)
   0x4200+4c     MON_SUM[c]     RO   [21:0] sum of abs(y) over the last window
   0x4201+4c     MON_COUNT[c]   RO   [12:0] calibration words in the last window
   0x4202+4c     MON_PEAK[c]    RO   [9:0] largest abs(y) in the last window
   ============= ============== ==== =================================================

Every register is 0 after a core reset. The kernel store keeps its contents
through either reset.

The kernel address is ``{2'b00, g[1:0], zone[5:0], source[1:0], index[3:0]}``,
where ``source`` is the source channel within group ``g`` and ``index = v*TAPS +
k``. An index of ``4*TAPS`` or more is unmapped. A kernel write changes one
coefficient and leaves the rest of its kernel word unchanged.

4.3 Register timing
-------------------

A word presented at the ADC pins before ``reg_req`` rises for a write is
processed with the old value, and a word presented after ``reg_ack`` rises with
the new one. For words in between, the order is free. ``WIN_START``,
``WIN_LEN``, ``MU`` and ``CTRL.cal_en`` act only at a fire, so a change never
alters an open window. A write that clears ``cal_en`` lets the open window run to
its end.

4.4 Status
----------

``STATUS.off_grid`` is set by every off-grid word and is cleared by writing 1.
When a write of 1 and a new off-grid word meet in one cycle, the flag stays set.
``SKIP_COUNT`` counts skipped fires and stops at 0xFFFF. When a clearing write
and a skipped fire meet in one cycle, the count is 0 after the write. A read
shows every off-grid word and every skipped fire presented at the pins before
``reg_req`` rises, unless a later write cleared it.

4.5 Kernel access
-----------------

A kernel read or write is a kernel access. It is pending from at most 6 clk_reg
cycles after ``reg_req`` rises until it completes. While it is pending no fire
opens a window (section 3.1). The access waits until no window is open and every
update of the calibration words already accepted has been written. It then
completes within 40 clk_core cycles. The wait is therefore bounded by one window,
``WIN_START + WIN_LEN`` slots. A kernel read returns the coefficient with every
update of every calibration word accepted before the access. A kernel write is
seen by every word whose slot starts after ``reg_ack`` rises.

5 Memory BIST
=============

5.1 Run
-------

Writing 1 to ``CTRL.bist_start`` starts a March C- test of every macro on both
ports, which takes 5,192 clk_core cycles. ``STATUS.bist_busy`` and ``CTRL[1]``
read 1 from the write until the test has ended. A start clears
``STATUS.bist_done`` and ``BIST_FAIL``. At the end ``STATUS.bist_done`` is set
and ``BIST_FAIL`` holds one bit for each macro that returned a wrong word. A
write of 1 to ``bist_start`` while BIST runs has no effect.

5.2 BIST against traffic
------------------------

From the BIST start write until 32 cycles after ``bist_busy`` falls, every word
is marked invalid. It still occupies its slot, but it gives no output, it is not
a calibration word, and its samples read as 0 in every tap window. A marked word
sets the grid when it is the first since the core reset. A kernel access that
starts while ``bist_busy`` is 1 ends with the error flag, has no effect and is
never pending. BIST overwrites the kernels: after it every coefficient is 0. The
slot grid, the zone and windows run on as before.

6 Resets
========

6.1 Minimum lengths
-------------------

Table 3 gives the minimum low time of each reset. Both resets are asynchronous
inputs. Each is taken through a synchronizer of its own clock, so the logic
enters and leaves reset on clock edges.

.. table:: Table 3. Reset lengths

   ============ ======================== ===================================
   Reset        Minimum low time         Clock that must run
   ============ ======================== ===================================
   rst_core_n   4 clk_core cycles        clk_core
   rst_reg_n    4 clk_reg cycles         clk_reg and clk_core
   ============ ======================== ===================================

6.2 Core reset
--------------

If ``rst_core_n`` is low in cycle ``a`` (first low cycle), the core is in
reset from cycle ``a + 4``. Outputs due before cycle ``a + 4`` appear normally,
and every later output of a word accepted before the reset is lost.
``cor_valid`` is low while the core is in reset. If ``rst_core_n`` is high again
from cycle ``r``, the core leaves reset in cycle ``r + 4``: words and fires in
cycles ``a`` to ``r + 3`` are ignored, and the first word presented in cycle
``r + 4`` or later sets the new grid.

A core reset clears every register of Table 2, the zone, the grid, windows and
monitors, and every update not yet written. A kernel write or LMS update in
progress completes, and no kernel word is ever partly written. The updates of
each kernel word are written in slot order, and for the last 4 calibration words
before the reset it is free how many of them were written.

A core reset alone leaves the register port running. A transfer that is open
when the core enters reset ends with ``reg_ack``, and its access is performed
once or not at all. It ends normally if the core had completed the access and
its acknowledge reached the port first, and otherwise with the error flag and
read data 0. A request that the port first sees while the core is in reset
waits, and it is served once the core has left reset.

6.3 Register port reset
-----------------------

The port enters reset 3 clk_reg cycles after ``rst_reg_n`` falls and leaves it
3 clk_reg cycles after ``rst_reg_n`` rises. While it is in reset, ``reg_ack`` and
``reg_rdata`` are 0 and requests are ignored. A reset of the
port alone leaves the core running. An access that the core had already taken
is completed by the core without an answer to the host. The first request after
the reset waits until that access has finished, and is then served.

6.4 Both resets
---------------

With both resets low together the block returns to its state after power-up,
except that the kernel store keeps its contents. The resets may be released in
either order.

7 Test mode
===========

With ``test_mode`` high the clk_reg domain is clocked by ``clk_core``, and both
resets reach their registers directly from the pins, bypassing the
synchronizers. A low reset pin then clears its registers at once, and both pins
must change with the timing of ``scan_in``. Every flip-flop is on one of eight
scan chains, which shift on ``clk_core`` while ``scan_en`` is high, from
``scan_in[i]`` to ``scan_out[i]``. Scan chain ``2g+i`` passes through chain
``i`` of group ``g``.

8 Requests that meet
====================

Table 4 gives the outcome wherever two requests can meet on one address or
resource.

.. table:: Table 4. Meeting requests

   ======================================== =====================================================
   Case                                     Outcome
   ======================================== =====================================================
   port A read and port B write, one word   never happen: LMS writes and kernel writes avoid
                                            the word that port A reads in that cycle
   LMS update against kernel access         the access waits for the window's end and the last
                                            update, and fires meanwhile are skipped (3.1, 4.5)
   two updates of one coefficient           applied in slot order (3.3)
   kernel access during BIST                error flag, no effect (5.2)
   sample word during BIST                  marked invalid (5.2)
   off-grid word                            dropped, STATUS.off_grid set (2.1)
   fire inside an open window               ends it, opens the next if allowed (3.1)
   register write against words in flight   order free between reg_req rise and reg_ack rise (4.3)
   W1C write and a new event                the event wins (4.4)
   SKIP_COUNT clear and a skipped fire      the clear wins (4.4)
   core reset during a transfer             error flag, at most one execution (6.2)
   port reset during a core access          access completes unanswered, next waits (6.3)
   ======================================== =====================================================
