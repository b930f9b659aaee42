..
   ===========================================================================
   activity.rst  Power-virus activity of the final netlists
   ===========================================================================

   Written by tests/activity.py under make activity. Change the script, not
   this file.

====================
Power-Virus Activity
====================

The power and IR figures of both levels rest on the activity that the
sign-off command's power check counts. The check runs the bench's workload
(``+test=workload``) on the final netlist of a level at the signed-off
period, and counts the toggles of every pin between the times that the
bench prints as ``sram_window_from_ns`` and ``sram_window_to_ns``. In that
window every macro reads on port A and writes on port B in every cycle.
The partition's netlist stands in all four places of the top's RTL, and
its activity is counted in ``u_group0``. The top's netlist is simulated
with the partitions as RTL.

``make activity`` runs that check alone (``signoff run --only power``) on
the layouts in ``build/``, each level beside its whole sign-off run, and
this file is written from its output. The activity files stay in ``build/``.

1 Runs
======

Table 1 names the whole run beside each power run and compares the
activity file and the per-instance power table of the two.

.. table:: Table 1. Power runs and the whole runs beside them

   ========= ============ ================ ============= ==============
   Level     Whole run    Activity SHA-256 Activity file Instance power
   ========= ============ ================ ============= ==============
   xtc_group g-signoff-15 0b5f0349e8e6defa identical     identical
   xtc_top   t-signoff-7  7a7f71864b4f1a87 identical     identical
   ========= ============ ================ ============= ==============

2 Cycles and power
==================

Table 2 gives the length of the workload and the power over its window at
the typical corner. The top's macros include the four partitions.

.. table:: Table 2. Cycles and power per level

   =============================== ====================== ======================
   Figure                          xtc_group              xtc_top
   =============================== ====================== ======================
   clk_core period, ns             7.500                  7.500
   Workload cycles                 26921                  26921
   Window printed by the bench, ns 170917.50 to 201495.00 170917.50 to 201495.00
   Window counted, ns              170917.50 to 201495.00 170917.50 to 201495.00
   Window cycles                   4077                   4077
   Bench verdict on the netlist    BENCH PASS             BENCH PASS
   Total power, mW                 89.449                 390.422
   Internal power, mW              72.068                 23.554
   Switching power, mW             17.375                 9.067
   Leakage power, mW               0.006                  0.006
   Clock power, mW                 10.513                 14.787
   Sequential power, mW            24.780                 15.154
   Combinational power, mW         13.301                 2.686
   Macro power, mW                 40.855                 357.795
   Energy in the window, nJ        2735.1                 11938.1
   Annotated pins                  79019 (100%)           68604 (100%)
   Power check                     pass                   pass
   =============================== ====================== ======================

The power check adds these notes::

   xtc_group  activity comes from a run without cell delays, so glitch power is left out
   xtc_group  activity is counted from 170918 to 201495 ns of the run's 201911
   xtc_top    activity comes from a run without cell delays, so glitch power is left out
   xtc_top    activity is counted from 170918 to 201495 ns of the run's 201911
   xtc_top    each xtc_group counts with the 89.45 mW of its own run

3 Toggle rates
==============

Table 3 gives the toggle rates that the bench itself prints for the window.

.. table:: Table 3. Bench toggle rates in the window

   =============================== ========= =======
   Signal                          xtc_group xtc_top
   =============================== ========= =======
   ``adc_data``, per bit and cycle 0.5005    0.5005
   ``cor_data``, per bit and cycle 0.1250    0.1250
   Port B data, per bit and write  0.5552    0.5552
   =============================== ========= =======

Table 4 sorts the pins and ports of each activity file by their transitions
per clk_core cycle. A clock pin makes two transitions a cycle.

.. table:: Table 4. Transitions per clk_core cycle in the activity files

   ===================== ============= =============
   Transitions per cycle xtc_group     xtc_top
   ===================== ============= =============
   Entries               79539         69729
   None                  23093 (29.0%) 31294 (44.9%)
   Up to 0.25            12350 (15.5%) 25813 (37.0%)
   0.25 to 0.5           26034 (32.7%) 5138 (7.4%)
   0.5 to 1              13348 (16.8%) 3056 (4.4%)
   Above 1               4714 (5.9%)   4428 (6.4%)
   Mean per entry        0.3769        0.1957
   ===================== ============= =============

4 Macro reads and writes
========================

Table 5 gives the port A reads and port B writes of every macro in the
window, as reads / writes.

.. table:: Table 5. Reads and writes of each macro in the window

   ========= ===== =========== =========== =========== =========== ===========
   Level     Group Macro 0     Macro 1     Macro 2     Macro 3     Macro 4
   ========= ===== =========== =========== =========== =========== ===========
   xtc_group 0     4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077
   xtc_group 1     4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077
   xtc_group 2     4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077
   xtc_group 3     4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077
   xtc_top   0     4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077
   xtc_top   1     4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077
   xtc_top   2     4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077
   xtc_top   3     4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077 4077 / 4077
   ========= ===== =========== =========== =========== =========== ===========
