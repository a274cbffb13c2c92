.. ==========================================================================
.. runs.rst: table of the layout and sign-off runs
.. ==========================================================================

========
Runs
========

1. Run table
============

The table below gives every layout run that decided something, in order,
with the furthest stage that it reached. Setup is the worst slack at SS
and hold the worst slack at FF, both from the flow's own reports at that
stage unless the stage is sign-off. Area is the standard-cell area without
fill. A dash means that the stage did not report the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 7 12 9 9 8 8 6 9 26

   * - Run
     - Level
     - Stage reached
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Change and outcome
   * - T1
     - tile
     - global route
     - +10.6
     - 0
     - +5.0
     - stopped
     - \-
     - 3,524
     - Growth 1.25. 12 centre pins over M5 straps had no access
   * - T2
     - tile
     - final
     - +6.7
     - 0
     - +5.5
     - 0
     - 0
     - 3,560
     - First routed run: 50.9% utilization, under the 52% target
   * - T3
     - tile
     - final
     - +9.9
     - 0
     - +5.0
     - 0
     - 0
     - 3,546
     - Growth 1.22 from T2: 52.1%
   * - T4
     - tile
     - final
     - +8.8
     - 0
     - +5.3
     - 0
     - 0
     - 3,563
     - M5 straps at 6.48 um for the tile's IR share
   * - T5
     - tile
     - sign-off
     - +14.4
     - 0
     - +5.5
     - 0
     - 0
     - 3,552
     - Centre row in nine segments off the straps; 25 checks pass, mutants
       and record fail
   * - T6
     - tile
     - sign-off
     - +14.4
     - 0
     - +5.5
     - 0
     - 0
     - 3,552
     - Same layout, bench with random configurations, recorded; only
       mutants fail (25 of 30), then 27 of 30 with constant selects
   * - F1
     - fabric
     - clock tree
     - +66.7
     - 0
     - +5.1
     - \-
     - \-
     - 3,623
     - First tree with the interim tile abstract; trunk drivers in the
       channel windows, skew 3.4 ps
   * - F2
     - fabric
     - clock tree
     - +60.8
     - 0
     - +5.3
     - \-
     - \-
     - 3,812
     - Tile views with the centre row opened; detailed routing failed
   * - F3
     - fabric
     - clock tree
     - -75.2
     - -262
     - +5.0
     - \-
     - \-
     - 3,968
     - Spine nets kept to M2 to M6 and a 32 um spine: skew 58 ps, setup
       missed
   * - F4
     - fabric
     - detailed route
     - +55.3
     - 0
     - +5.1
     - 0
     - 9 to 14
     - 3,647
     - Density 0.32, row-1 wires kept off row 0's pin spans, row-0 pins
       extended: detailed routing stops with 9 M6 spacing violations at
       iteration 12
   * - F5
     - fabric
     - final
     - +37.6
     - 0
     - +5.6
     - 1,679
     - 34
     - 3,747
     - Detailed routing ended at iteration 12 and the run went on to the
       final stage with the overflow and violations left; skew among the
       spine's registers rose to 72 ps. Not a clean layout: a scripted
       repair on the routed database was started

2. Sign-off runs
================

The tile's whole sign-off run T6 gave the verdict below (excerpt of its
last lines).

.. code-block:: text

   PASS  slack        30 of 30 items passed, 286 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  gatesim      22 of 22 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 1231 s
   PASS  ir           2 of 2 items passed, 1258 s
   FAIL  mutants      1 of 2 items passed, 1292 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   figures: ... power_mw=6.8806 period_ns=1 setup_slack_ns=0.014371
            hold_slack_ns=0.005494 ...
   SIGNOFF FAIL tile (not signed off): 25 passed; failed: mutants

The mutant check alone, run again after the random configurations took the
constant selects, caught 27 of 30 and 20 of 20 (``--only bench,mutants``).
A whole run T7 of the same layout on commit ``a641a8d`` then ended:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1202 s
   PASS  mutants      2 of 2 items passed, 1220 s
   PASS  ir           2 of 2 items passed, 1293 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults

No whole sign-off run of the fabric exists.
