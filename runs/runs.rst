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
stage unless the stage is sign-off. Overflow is the count of global-route
edges over the derated capacity. Area is the standard-cell area without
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
   * - F6
     - fabric
     - final
     - +58.5
     - 0
     - +5.6
     - 367
     - 0
     - 3,721
     - Flow of ``86158e4``: the third of M7 over the row-0 pins dropped,
       each stub's west track blocked on M7 north of the pin. Detailed
       routing clean in 90 s; the router's mending had found no answer for
       the 47 faults of a rerun of F5's flow
   * - F7
     - fabric
     - detailed route
     - -73.4
     - \-
     - \-
     - 1
     - 470
     - 4,016
     - RTL of ``2067acd`` (reset check), same flow: most row-0 cfg_wdata
       nets now fed from buffers north of the row, left the east track
       alone by the blockage and found it taken by passing wires; setup missed by scan_en into noc_clk registers,
       timed against the 200 ps between the clocks' nearest edges. Final
       stage stopped on the faults
   * - F8
     - fabric
     - sign-off
     - +82.0
     - 0
     - +6.2
     - 926
     - 0
     - 3,786
     - Commit ``68469b6``: each stub keeps the track on its net's side
       (blockages set before detailed routing), scan_en's setup into
       noc_clk left out in the flow. First whole sign-off run, stopped
       after its IR check failed (2.44% VDD, 2.85% VSS against 1.4%) and
       the tile changed; every check before it passed, mutants too.
       Setup and hold here are the flow's
   * - T8
     - tile
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 540
     - 3,553
     - M6 straps 0.416 um for the fabric's drop; an M6 wire along the
       centre row shut the fabric out of cfg_wdata[25], and an M6
       blockage beside the row at the least spacing left 540 faults
   * - T9
     - tile
     - sign-off
     - +28.4
     - 0
     - +4.9
     - 0
     - 0
     - 3,553
     - Commit ``f806727``: the blockage from 0.08 um off the pins.
       SIGNOFF PASS
   * - F9
     - fabric
     - sign-off
     - +16.0
     - 0
     - +5.5
     - 466
     - 0
     - 3,783
     - Commit ``7db76c9``, tile T9: strap pairs in every centre-row gap,
       feed points along each bump pad; drop 1.07%. Hold buffers 3.66% of
       cell area (1.91% in F8). The overflow is against the derated
       capacity (862 tracks, all on edges with free tracks). SIGNOFF FAIL
       on electrical alone: repair had removed seven scan input buffers
   * - F10
     - fabric
     - sign-off
     - +84.7
     - 0
     - +6.2
     - 143
     - 0
     - 3,752
     - Commit ``8c90b29``: nets from row-0 centre outputs to the spine kept
       whole from the repairs (none runs north to a channel buffer and
       back), scan port buffers kept; detailed routing clean in 68 s. The
       whole run was stopped after electrical failed: 317 pins over the
       slew limit at SS (743 ps against 320) on those unbuffered nets.
       Setup and hold here are the flow's
   * - F11
     - fabric
     - detailed route
     - \-
     - \-
     - \-
     - 2
     - 8
     - 3,741
     - A buffer of its own at the spine's top for each such net; stubs of
       nets with pins on both sides of the row got no blockage, and 8
       faults were left at two of them after 12 iterations. A further
       router call, and a rip-up of the nets at the faults, left 1 to 4
   * - F12
     - fabric
     - sign-off
     - +46.4
     - 0
     - +5.5
     - 2
     - 0
     - 3,741
     - Commit ``e5b72ca``: such stubs keep the track of their driver's
       side. Detailed routing clean in 38 s. Whole run stopped after
       electrical failed: 5 pins over the slew limit at SS, up to 359 ps,
       four behind channel buffers and one at a row-0 output buffer whose
       net ran some 300 um round by the channels. Setup and hold here are
       the flow's
   * - F13
     - fabric
     - detailed route
     - \-
     - \-
     - \-
     - \-
     - 265
     - 3,905
     - Repairs aiming at 85% of the slew limit: many more buffers and 265
       faults at both pin rows. Dropped
   * - F14
     - fabric
     - sign-off
     - -7.8
     - \-
     - +5.5
     - 0
     - 0
     - 3,734
     - Commit ``67e3dc7``: row-0 output nets routed first (at most 70 um),
       slew repair by threshold swaps in the final stage (6 drivers). The
       whole run was stopped after slack failed: a row-1 readback path at
       -7.8 ps at SS, where the flow read +2.6. Hold is the flow's
   * - F15
     - fabric
     - sign-off
     - +42.3
     - 0
     - +5.6
     - 0
     - 0
     - 3,734
     - Commit ``0114343``: the final stage also swaps the cells of every
       path under 25 ps of setup slack at SS to their fastest flavour (6
       cells, then 6 slew drivers). SIGNOFF PASS, recorded
   * - E1
     - tile
     - sign-off
     - +28.6
     - 0
     - +4.9
     - 0
     - 0
     - 3,553
     - Release 1.1 ECO on the routed tile of T9: 256 multiplexer inputs
       rewired, 311 nets routed again with every other net held, no cell
       changed. SIGNOFF PASS, recorded (section 5)
   * - E2
     - fabric
     - sign-off
     - +40.5
     - 0
     - +5.6
     - 0
     - 0
     - 3,734
     - The layout of F15 with the tiles of E1. SIGNOFF PASS, recorded
       (section 5)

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

The tile's layout T9 (commit ``f806727``, 0.416 um M6 straps) was signed
off again in a whole run, which wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 253 s
   PASS  ir           2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=6.84 period_ns=1 setup_slack_ns=0.028396
            hold_slack_ns=0.004908 ...
   SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record

The fabric's first whole run, on layout F8, was stopped once its drop check
had failed and the tile was to change:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 535 s
   FAIL  ir           0 of 2 items passed, 587 s
           fail drop/VDD: 2.4361 % (at most 1.4), 17.1 mV at u_tile_r0_c0 (46.017, 76.289)
           fail drop/VSS: 2.8549 % (at most 1.4), 20 mV at u_tile_r1_c0 (46.017, 168.193)
   PASS  mutants      2 of 2 items passed, 1731 s

The analysis draws each tile's current at the middle of each of its M6
supply straps (its current file shows 1.4 mA a strap flowing 3.7 um along
M6 to the nearest M7 strap, and 0.3 mA 22 um the other way), so the drop
followed the distance from a tile's centre to the fabric's M7 straps and
the straps' width. Widening them (T9), strap pairs in the two middle gaps
and feed points along each pad (F9) took it to 1.07%.

The whole run on layout F9 (commit ``7db76c9``, recorded) ended:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 188 s
           fail port_buffers: 7 ports meet logic with no buffer or pad between:
             scan_in[0], scan_in[11], scan_in[12], scan_in[13], scan_in[14] and 2 more
   PASS  slack        36 of 36 items passed, 189 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  drc          3 of 3 items passed, 1853 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 122 s
   figures: ... die_area_um2=79033 power_mw=69.663 period_ns=1
            setup_slack_ns=0.01601 hold_slack_ns=0.005474 ...
   SIGNOFF FAIL fabric (not signed off): 29 passed; failed: electrical;
     not applicable: frozen, antenna, rebuilt, record

The repairs had removed the input buffer that the stitching script puts
behind seven scan_in ports, whose chains start at a tile's AND gate. The
script now keeps its port buffers from the repairs.

Three more whole runs were stopped at their first failing check, each
after the change that it called for had been made:

.. code-block:: text

   F10  FAIL  electrical   7 of 13 items passed, 115 s
               fail slew/func/SS: 317 pins over; worst _27659_/A2 0.7429 ns (at most 0.32)
   F12  FAIL  electrical   11 of 13 items passed, 138 s
               fail slew/func/SS: 5 pins over; worst u_tile_r1_c3/cfg_wdata[124] 0.359 ns (at most 0.3199)
   F14  FAIL  slack        35 of 36 items passed, 238 s
               fail setup/func/SS: -0.007829 ns (at least 0), u_tile_r1_c3/cfg_rdata[52] to
                 u_config_controller.readback_row[52]$_DFF_P_/D; 1 of 11314 endpoints miss

The whole run on layout F15 (commit ``0114343``, recorded) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 208 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 1494 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 259 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=15894 die_area_um2=79033 cell_area_um2=3733.8
            power_mw=69.705 period_ns=1 setup_slack_ns=0.042342
            hold_slack_ns=0.005582 ...
   SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its drop items read 1.0039% on VDD (7.03 mV) and 0.79214% on VSS, both at
the root clock buffer in the channel between the rows; its mutant items
caught 28 of 30 (one more proved equivalent) and 19 of 20 control mutants.


3. Project's own checks
=======================

``make own-checks`` on the layouts and sign-off runs above (fabric commit
``0114343``, tile layout of commit ``f806727``) printed:

.. code-block:: text

   PASS hold-area    tile_hold_area_pct 1.89 fabric_hold_area_pct 1.64
   PASS slvt         tile_slvt_pct 7.43 fabric_slvt_pct 11.95
   PASS utilization  tile_utilization_pct 52.17 channel_across_max_um 8.190 channel_up_max_um 8.190
   PASS ir           VDD_peak_pct 1.814 VSS_peak_pct 1.538
   PASS clock        fabric_clk_insertion_ps 370.2 fabric_clk_skew_ps 30.2 noc_clk_insertion_ps 132.2
   PASS flat-timing  slow_func_setup_wns_ps 30.4 fast_func_hold_wns_ps 4.9 slow_hop_slack_ps 338.0
   PASS scan         tile_status pass tile_chain_flops 4756 fabric_status pass fabric_chain_flops 42504
   PASS reset-x      rtl_edges_unknown 0 netlist_edges_unknown 0
   PASS latency      stream_latency_cycles 7

The flat clock and timing checks count 306 outputs that drive nothing
(adders' unused carries) apart; no driver with a load lacks parasitics.

4. Closure and release 1.0
==========================

4.1 Clean rebuild
-----------------

A fresh clone of commit ``1910d62`` with ``build/`` linked to an empty
folder was taken through both layouts (``make LEVEL=tile layout`` and ``make
fabric-layout``, 8 threads) in 5 min 31 s. Its final DEF and netlist of each
level have the same checksums as those of layouts T9 and F15, and the
fabric's views equal the committed ``views/fabric`` files. The row-0 centre
pin row routed with 0 violations and no hand tuning.

.. code-block:: text

   a2a2723c111c57d7aecfde42e091cd0f  tile/results/asap7/tile/base/6_final.def
   70a088010c0068800c2a26f5b9b1d490  fabric/results/asap7/fabric/base/6_final.def
   final  cells=24952 area_um2=3733.8 util_pct=77.5 ... setup_wns_slow_ps=41.7 hold_wns_fast_ps=5.5

4.2 Feed points under the pads
------------------------------

The drop analysis fed a strap-wide square around each feed point, and on
the outer strap of each pad's rail that square reached 0.61 um past the
16 um pad, 126 of the 378 squares of a rail. With only the straps that lie
wholly under a pad, ten points a strap, the same layout gave the figures
below (``ir`` check alone, then the release run).

==========  ======================  ======================
Rail        378 points (F15)        280 points
==========  ======================  ======================
VDD         1.00%, 7.03 mV          1.046%, 7.32 mV
VSS         0.79%, 5.54 mV          0.854%, 5.98 mV
Sum, 1.25x  1.81% VDD, 1.54% VSS    1.867% VDD, 1.615% VSS
==========  ======================  ======================

The worst VDD point stays at the root clock buffer in the channel between
the rows, and the worst VSS point moves to ``u_tile_r0_c0``.

4.3 Flat timing on the sign-off parasitics
------------------------------------------

The flat checks read both levels' final netlists and each corner's SPEF
from the sign-off runs, a tile's onto each of its eight instances. The
timing check now also reports the worst length-one hold hop between
neighbouring tiles, and the clock check a fast-corner session and the
settling time of ``scan_en``. On the layouts of F15 and T9:

.. code-block:: text

   slow_hop_slack_ps 338.0        (length four, u_tile_r0_c1 to u_tile_r0_c3)
   fast_hold_hop_slack_ps 82.8    (length one, u_tile_r0_c2 to u_tile_r0_c1)
   fast_func_hold_wns_ps 4.9      (inside a tile)
   fabric_clk_insertion_ps 370.2  fast_fabric_clk_insertion_ps 264.2
   scan_en_settle_ps 526.0        (the test enable of a tile's clock gate)

4.4 Whole run in the work tree
------------------------------

``make signoff`` in the work tree at commit ``416bcfe``, with the
``track_sweep`` run still being written, took 58 min. Both levels gave
SIGNOFF PASS, the fabric with ``rebuilt`` (4 of 4) and ``record`` (21 of 21)
compared for the first time, and every own check passed except the new
final-netlist check, which failed on the unfinished ``track_sweep`` run in
the RTL and both netlist runs alike:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fabric: 32 passed; not applicable: frozen, antenna
   FAIL final-netlist  runs 40 runs_failed 3 tests_left_out none config_beats 282 frames_read 8 ...
     netlist_random1_track_sweep fail  netlist_unknown_track_sweep fail  rtl_random1_track_sweep fail

The bench change was then completed (commit ``e338e24``), and the bench
passed at both levels.

4.5 Release run
---------------

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
fresh clone with ``build/`` linked to an empty folder, in the background.
In its first attempt the sign-off command found no locked files to compare
from the clone's place, so ``lock`` was not applicable. That attempt was
stopped after the tile's run and started again from a clone placed where
the lock check reads them.

The second attempt, from commit ``665af2a``, took 63 min. Both levels gave
SIGNOFF PASS under the release bars, and every own check passed but the
final-netlist check, which did not understand the summary line of the new
``track_sweep`` run and failed its three runs of it, RTL included:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fabric: 32 passed; not applicable: frozen, antenna
   FAIL final-netlist  runs 40 runs_failed 3 tests_left_out none config_beats 282 frames_read 8 ...
   final-netlist: FAIL: rtl_random1_track_sweep: 1 log lines not understood, the first:
     3 sweep configurations, 276 results

Commit ``06a6cdf`` lets the check read that line like the random
configurations' one, and the release run was made again from it.

The release run from commit ``06a6cdf`` started at 22:26 UTC on 2026-12-20
and took 57 min 57 s. Both layouts have the same DEF checksums as in 4.1.
It ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 109 s
   PASS  drc          3 of 3 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  ir           2 of 2 items passed, 623 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 501 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  mutants      2 of 2 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 1968 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 113 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fabric: 32 passed; not applicable: frozen, antenna
   PASS hold-area      tile_hold_area_pct 1.89 fabric_hold_area_pct 1.64
   PASS slvt           tile_slvt_pct 7.43 fabric_slvt_pct 11.95
   PASS utilization    tile_utilization_pct 52.17 channel_across_max_um 8.190 channel_up_max_um 8.190
   PASS ir             VDD_peak_pct 1.867 VSS_peak_pct 1.615
   PASS clock          fabric_clk_insertion_ps 370.2 fabric_clk_skew_ps 30.2 noc_clk_insertion_ps 132.2
                       scan_en_settle_ps 526.0
   PASS flat-timing    slow_func_setup_wns_ps 30.4 fast_func_hold_wns_ps 4.9 slow_hop_slack_ps 338.0
                       fast_hold_hop_slack_ps 82.8
   PASS scan           tile_status pass tile_chain_flops 4756 fabric_status pass fabric_chain_flops 42504
   PASS reset-x        rtl_edges_unknown 0 netlist_edges_unknown 0
   PASS latency        stream_latency_cycles 7
   PASS final-netlist  runs 40 runs_failed 0 tests_left_out none config_beats 282 frames_read 8
                       readback_rows_differing 0 workload_stream_in_permille 1000
   handoff_manifest: 22 files, commit 06a6cdf1f86f

The tile's figures are setup +28.4 ps at SS, hold +4.9 ps at FF, a drop of
0.447% on VDD and 0.438% on VSS at 6.84 mW, and 30 of 30 and 20 of 20
mutants. The fabric's are setup +42.3 ps, hold +5.6 ps, a drop of 1.046% on
VDD and 0.854% on VSS at 69.7 mW, and 28 of 30 and 19 of 20 mutants. No
figure moved against ``runs/signoff.csv``, so it was not recorded again.
Commit ``06a6cdf`` is release 1.0 (tag ``v1.0``).

5. Release 1.1, the switch-pattern ECO
======================================

5.1 Pattern and model
---------------------

Select 2 of output ``k`` reads end ``4 ((k / 4 + 1) % 4) + (k + 1) % 4``
heading ``L`` in release 1.1, in place of end ``(k + 4) % 16``. The new
source lies in the same group of four ends, so the length-one and
length-four mix is kept, and every end still feeds one right turn. The
other selects keep their sources, and with them the single routes of the
stream's valid and last flags.

``make eco-reach`` on the released model:

.. code-block:: text

   outputs that reach all 4 planes: 0 of 1664
   FAIL: 1664 read outputs reach fewer than 4 planes, the first:
     site (0, 0) north output 0: plane 0 only

and on the patched model:

.. code-block:: text

   outputs that reach all 4 planes: 1664 of 1664
   switch boxes passed to reach the last plane, fewest routes, outputs by count: 3: 192, 4: 840, 5: 496, 6: 136
   bound: 6 switch boxes ... (first at site (1, 0) west output 12)

With the planes joined, the model's exact route search no longer found the
identity, second and merge operators at depth 6, since their 130 nets no
longer split into four independent groups. The patched model falls back to
a search that negotiates congestion, which routed all three at depth 6. The
workload (depth 6) and both entry operators (depth 8) routed by the exact
search. A first mutant run of the patched tile left one survivor, an unused
crossbar choice of site 1's LUT 2 that release 1.0's random configurations
had caught by chance. The patched model adds 34 sweep configurations that
read every unused crossbar choice, and the next run killed 30 of 30 and 20
of 20.

5.2 ECO stage of the tile
-------------------------

``scripts/eco_patch.py`` found 256 changed multiplexer inputs, as the
pattern predicts (4 sites, 4 headings, 16 outputs): 192 whose old source is
a tile input and 64 whose old source is another site's track. No input had
repeaters of its own. The router moved the 256 pins, removed the wires of
the 311 nets that lost or gained a pin and routed them with every other net
held as special wiring. Global routing found no overflow, and detailed
routing ended with no violation in 4 s. In the final DEF the wiring of all
23,646 other nets, the 170 clock nets among them, is the released one.

The figures of the flow's final report before and after the ECO are given
below, with the ECO stage's own hold report.

===========================  ========  ========
Figure                       1.0       1.1 ECO
===========================  ========  ========
Cells                        23,499    23,499
Setup at SS (ps)             +13.3     +12.6
Hold at FF (ps)              +4.9      +4.9
Hold at FF, rewired (ps)     \-        +27.5
Clock insertion at SS (ps)   157.9     160.3
===========================  ========  ========

The clock's wiring is unchanged. Its insertion delay moved with the
coupling of the new wires beside it in extraction.

5.3 Sign-off of the ECO
-----------------------

The first whole runs of both ECO configurations were made with
``--record`` on the layouts above and wrote the rows ``tile_eco`` and
``fabric_eco`` of ``runs/signoff.csv``. A partial run before them, on the
1.0 test cases, had failed ``power`` and ``ir`` because the workload ran
wrong on the 1.1 RTL, as a 1.0 image must. A run of the fabric's ECO whose
DEF was a plain copy of the released one could not run ``frozen``:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 7 s
           error run: frozen.start is the final layout itself

The fabric's layout does not change in the ECO, so its DEF now carries a
first comment line that names release 1.1, and ``frozen`` compares every
kept item (23 of 23). A second run of the tile's ECO was needed after the
ECO stage was run again, since its GDS is not written byte for byte the
same and the fabric's ``levels`` check found that no tile run had judged
the new one.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       23 of 23 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 1792 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS fabric_eco: 31 passed; not applicable: antenna, faults, record

The tile's ECO keeps setup at +28.6 ps (1.0: +28.4) and hold at +4.9 ps,
with 0 cells added, removed, resized or moved and 311 nets rerouted. Its
mutants were 30 of 30 and 20 of 20. The fabric's ECO has setup +40.5 ps
(1.0: +42.3) and hold +5.6 ps, a drop of 1.05% on VDD and 0.87% on VSS at
70.7 mW, and 26 of 30 and 19 of 20 mutants. Two survivors were new against
release 1.0's 28 of 30: a crossbar choice of site 2 of tile (0, 2) and a
connection-box choice of site 0 of the same tile, both stuck at 0, which
release 1.0 had caught only in its random configurations. Every own check
passed on these runs (``make own-checks-eco``, 6 min).

5.4 Mutants that the first ECO draw left
----------------------------------------

The fabric's draw in 5.3 left two survivors that release 1.0 had caught
only in its random configurations, which the patched model draws anew
(``runs/mutants.rst``, section 3). Six sweep configurations aimed at their
selects were added to the patched cases, and the model's fault grading shows
all ten candidate faults with them. In the release run the fabric's ECO
draw killed 28 of 30 and 19 of 20, the same as release 1.0, with the same
three survivors.

5.5 Release run
---------------

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from
a fresh clone of commit ``5e9851f`` with ``build/`` linked to an empty
folder, in the background. It builds release 1.0 at both levels and signs
it off, then runs the released fabric's sign-off and own checks beside the
ECO (layouts, sign-off of both levels, model checks and own checks), and
writes the hand-off views of both releases. A first attempt from commit
``8c10c6f`` was stopped after eight minutes: the tile's floorplan check in
CI had failed on that commit, since it read the feed points from
``signoff/tile.toml`` alone after they moved to an included file. Commit
``5e9851f`` lets it follow the includes, and the run was started again.

The release run started at 03:33 UTC on 2026-12-21 and took 67 min 53 s.
Both released layouts have the DEF checksums of release 1.0, and the ECO
stage gave the same figures as in 5.2. Its lines are given below.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fabric: 32 passed; not applicable: frozen, antenna
   tile/results/asap7/tile/base/6_final.def: OK
   fabric/results/asap7/fabric/base/6_final.def: OK
   PASS ir             VDD_peak_pct 1.867 VSS_peak_pct 1.615
   PASS final-netlist  runs 40 runs_failed 0 ... workload_stream_in_permille 1000
   PASS bump-current   VDD_least_mA 4.99 VDD_most_mA 10.38 VSS_least_mA 4.37 VSS_most_mA 8.32 notes_tables same
   PASS bump-grid      straps_differing 0 notes_table same
   eco_patch: 256 inputs reconnected (0 with their own repeaters), 311 nets to route, as the pattern predicts
   hold_wns_fast_ps          4.9
   rewired_hold_wns_fast_ps  27.5
   nets_held 23646
   nets_held_moved 0
   eco_wiring: PASS
   PASS  frozen       6 of 6 items passed, 96 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  frozen       23 of 23 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 1666 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fabric_eco: 32 passed; not applicable: antenna, faults
   outputs that reach all 4 planes: 1664 of 1664
   PASS ir             VDD_peak_pct 1.865 VSS_peak_pct 1.660
   PASS clock          fabric_clk_insertion_ps 373.0 fabric_clk_skew_ps 30.6 noc_clk_insertion_ps 132.2 scan_en_settle_ps 523.0
   PASS flat-timing    slow_func_setup_wns_ps 30.4 fast_func_hold_wns_ps 4.9 slow_hop_slack_ps 326.8 fast_hold_hop_slack_ps 85.7
   PASS final-netlist  runs 40 runs_failed 0 ... workload_stream_in_permille 1000
   handoff_manifest: 22 files, commit 5e9851f117ad
   handoff_manifest: 22 files, commit 5e9851f117ad

The main figures of both releases are given below.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Tile setup at SS, hold at FF (ps)      +28.4, +4.9         +28.6, +4.9
Tile drop VDD, VSS at workload power   0.447%, 0.438%      0.443%, 0.459%
Tile power (mW)                        6.84                6.97
Tile mutants                           30/30, 20/20        30/30, 20/20
Fabric setup, hold (ps)                +42.3, +5.6         +40.5, +5.6
Fabric drop VDD, VSS                   1.046%, 0.854%      1.049%, 0.869%
Fabric power (mW)                      69.7                70.7
Fabric mutants                         28/30, 19/20        28/30, 19/20
Flat setup, hold (ps, *own*)           +30.4, +4.9         +30.4, +4.9
Length-four hop, length-one hold hop   +338.0, +82.8       +326.8, +85.7
IR sum at 1.25 x, VDD and VSS          1.867%, 1.615%      1.865%, 1.660%
``fabric_clk`` insertion, skew (flat)  370.2 ps, 30.2 ps   373.0 ps, 30.6 ps
=====================================  ==================  ==================

No figure moved against ``runs/signoff.csv``, whose four configurations'
rows were compared (20, 21, 20 and 21 figures). Commit ``5e9851f`` is
release 1.1 (tag ``v1.1``).

6. After release 1.1
====================

6.1 Flat timing in OpenSTA
--------------------------

The flat clock and timing checks run the OpenSTA commands of
``scripts/flat_design.tcl``, ``flat_timing.tcl`` and ``flat_clock.tcl`` in
the router's timer. The same scripts were run once in OpenSTA 3.1.0
(``sta``) on the sign-off netlists and parasitics of the release run of
section 5.5, by ``make check-flat-timing check-clock CHECK_TIMER="sta
-no_splash -exit"`` with the ECO's sign-off folders and an output folder of
its own.

The clock check passed in OpenSTA, with every figure within 0.1 ps of the
router's timer. The timing check could not finish. Both function-mode
sessions stopped in the length-four hop search (``find_timing_paths``
through the tiles' pins), the slow one with a segmentation fault and the
fast one with a failed assertion inside OpenSTA, with two threads a
session and again with one, and the check reported that it cannot run:

.. code-block:: text

   reason the session of .../flat_timing/slow_func.log failed (exit -11): ... slack measured after 321 s
   stl_vector.h:1149: ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]: Assertion '__n < this->size()' failed.

The slack figures were then taken from the same script with the hop search
left out, and the hops by ``report_checks`` between the two registers of
each worst hop that the router's timer found. Both timers are compared in
the table below (release 1.1, in ps; release 1.0 gave the same pairs for
its function mode, hold at SS being +18.1 in both).

========================================  ==============  ========
Figure                                    Router's timer  OpenSTA
========================================  ==============  ========
Setup WNS, func, SS                       +30.4           +39.0
Hold WNS, func, SS                        +17.9           +17.9
Setup WNS, func, FF                       +246.1          +246.2
Hold WNS, func, FF                        +4.9            +4.9
Setup WNS, shift, SS                      +5570.7         +5574.9
Hold WNS, shift, SS                       +17.9           +19.1
Setup WNS, shift, FF                      +5725.5         +5727.1
Hold WNS, shift, FF                       +4.9            +4.9
Length-four hop, SS                       +326.8          +333.8
Length-four hop, FF                       +608.8          +609.0
Length-one hold hop, SS                   +204.2          +222.5
Length-one hold hop, FF                   +85.7           +94.9
``fabric_clk`` insertion, SS and FF       373.0, 266.9    373.1, 266.9
``fabric_clk`` skew, SS and FF            30.6, 32.3      30.6, 32.3
``scan_en`` settling                      523.0           523.1
========================================  ==============  ========

The worst setup path is the same in both timers, a configuration bit
through the crossbar into cluster output 0 of site 1, with +30.4 ps in
every tile in the router's timer and +39.0 ps in OpenSTA. Of the 8.6 ps,
6.6 ps lie on one AO33x2 arc (73.9 ps against 67.3 ps). On the length-one
hold hop the router's timer takes 8.8 ps for an AO332x1 arc where OpenSTA
takes 17.5 ps. No figure is kinder in the router's timer, so the flat
checks' verdicts stand, and the flat hold margin of +4.9 ps is the same in
both. OpenSTA's own hop search was not run to its end, and release 1.0's
shift mode was not timed in OpenSTA. Each OpenSTA session took 5 to 6
minutes, against about 30 s in the router's timer.

6.2 Time stamps in the tile's GDS
---------------------------------

The tile's GDS is not written byte for byte the same twice, which is why
section 5.3 needed a second run of the tile's ECO sign-off. Read record by
record, the release run's tile GDS and that of the work tree's build of
2026-12-20, whose DEF has the same checksum, hold the same 3,730,218
records, and only the time fields of the library header and of the 154
structure headers differ. The ECO tile's GDS of both builds (3,742,086
records, equal DEF checksums) differs in the same 155 records alone. The
geometry is the same, but the fabric's ``levels`` check must judge a tile
GDS that a tile sign-off of the same build has judged, as ``make signoff``
orders them.

6.3 Bench with SDF delays
-------------------------

``make check-timed-netlist`` runs every bench test on the final netlists of
both levels with the kit's timed cell models and the SDF of each corner,
written flat from the sign-off runs' netlists and parasitics. The netlist
runs start from unknown register contents, take max delays at SS and min
delays at FF, and keep every timing check of the cells but the data checks
of the 24 synchronizer first stages (288 checks). The random and sweep
configurations run at FF alone, because they route through bypassed
segments, which are not timed: with the bypass arcs enabled, the timer
finds routes through five bypasses that miss the slow corner's period by
up to 229 ps. The check was seen failing with the fabric clock at 0.8 ns
(14 setup violations and unknown output data in ``config_readback``).

On the files of the release run of section 5.5 (``CHECK_THREADS=6``), both
releases gave the same verdict:

.. code-block:: text

   release 1.0: status fail  runs 34  runs_failed 1  timing_violations 0  elapsed_s 1061
   release 1.1: status fail  runs 34  runs_failed 1  timing_violations 0  elapsed_s 1128
   timed-netlist: FAIL: slow_unknown_workload: BENCH FAIL input: 875 beats in window 0 of 1000 fabric_clk cycles (5162.371 ns)

Every other run, 21 on the netlists and 12 on the RTL, passed with its
beats and figures equal to the RTL's. The length of a test in cycles is
recorded but not compared, because every crossing between the clocks takes
longer in the netlist (``fabric_reset`` 3,725 cycles against 3,524 in the
RTL). Every SDF value was applied (212,115 cells, 4,491,421 path delays,
720,159 wire delays and 1,785,552 timing checks). The longest run took 15
minutes and the whole check 18 to 19, in 1.4 GB a simulation. The SDF's
delays are the timer's before its 5% derate: the write pointer's
clock-to-output is 88.99 ps in the slow SDF and 93.4 ps in the timer's path
report, and its inverter 18.64 ps against 19.6 ps.

``check_final_netlist.py`` now shares its bench reader and its comparison
with the RTL with this check, and ``make check-final-netlist`` on release
1.0's files of the same run passed again with 40 of 40 runs.

6.4 Input stream throughput and the FIFO's fill limit
-----------------------------------------------------

The failing workload run was traced to the input FIFO. Its write side
refuses a beat once its fill count, taken against the read pointer as last
synchronized, reaches 6. The count comes back through two synchronizers,
and in the zero-delay RTL that round trip fits the limit exactly. In the
layout, each pointer reaches its synchronizer 110 to 126 ps after its clock
edge at SS (clock-to-output of the pointer's register and one inverter),
which adds a cycle to the round trip at some phases or at all of them. The
write side then stalls one beat in eight.

``make check-stream-phase`` runs the workload on the RTL at 32 ``noc_clk``
phases 25 ps apart, as it is and with a bench model of the synchronizer
that delays its input, and requires at least 995 beats a 1,000 cycles and
a latency of at most 8 cycles in every run. The table below gives the runs
of the released RTL and of a copy with a fill limit of 7, which was not
made in either release.

===========================  ==================  ==================
Synchronizer input delay     Fill limit 6        Fill limit 7
===========================  ==================  ==================
0 ps                         32 of 32 pass,      32 of 32 pass,
                             latency 7           latency 7
50 ps                        16 of 32 fail       not run
                             (875)
55 ps (FF, 51 to 59 ps)      16 of 32 fail       not run
                             (875)
100 ps                       32 of 32 fail       not run
                             (875)
125 ps (check)               32 of 32 fail       32 of 32 pass,
                             (875)               latency up to 8
150 ps                       32 of 32 fail       32 of 32 pass,
                             (875)               latency up to 8
===========================  ==================  ==================

The 50, 100 and 150 ps rows were run before the check was written, with
copies of the synchronizer whose input took a fixed delay, and the 55 ps
row by the check with ``STREAM_PHASE_DELAYS=55``, the pointer crossings'
delay at FF. The check fails on release 1.0 and on release 1.1 alike, and
passes on the copy with a limit of 7. At
exact coincidences of a ``noc_clk`` edge with a falling ``fabric_clk`` edge
(phases of 100, 300, 500 and 700 ps) the zero-delay RTL also gave 875 with
a limit of 6, and 1,000 one picosecond either side. The check's phases keep
clear of them.

A limit of 7 changes the spine's netlist, and a latency of 8 cycles at 125
ps leaves no margin on the latency bound. The pointer crossings are bounded
only by the 800 ps ``set_max_delay`` of the constraints, which allows far
more delay than the limit can cover. Neither release is changed, and both
checks stand in ``signoff/pending``.

7. Release 1.2, the input stream ECO
====================================

7.1 Netlist patch and ECO stage
-------------------------------

The patched RTL's synthesis differs from the released one's in one place.
``scripts/eco_function_patch.py`` compared 11,836 register, port and tile
inputs of the two over 4,096 random patterns and found only the next state
of ``u_stream_input.s_axis_tready`` changed. Copied into the routed release
1.1 netlist down to the nets that it already had, the new cone takes 9
cells (three full adders, three inverters, an OA211, an OR2 and an OR3),
and 4 cells of the old comparison are left unread and removed.

The ECO stage placed the 9 cells within 6 um of the old ones, on the sites
of the removed cells and of 7 removed decap fillers, and filled the gaps
with 27 fillers. The 24 nets
whose pins changed were routed alone in 5 s with every other net held, and
global and detailed routing ended with no overflow and no violation. The
figures below come from the ECO stage and the flow's final report of the
work tree's build of commit ``4d65956``.

===========================================  ============  ============
Figure                                       Release 1.1   Release 1.2
===========================================  ============  ============
Cells added, removed (fillers apart)         \-            9, 4
Nets with changed wiring, held nets moved    \-            28, 0
Hold at FF, whole fabric (ps)                +5.5          +5.5
Hold at FF, inputs on the changed nets (ps)  +28.9         +29.9
===========================================  ============  ============

The sign-off command's ``frozen`` check counts 9 cells added, 4 removed,
none resized or moved and 28 nets rerouted, the counts of the patch script
and the ECO stage. It counts no filler, so only the 4 removed cells are
listed as exceptions, and it refuses an exception that matches no change.

7.2 Stream check
----------------

The first sign-off run of the ECO failed its ``design`` check, since the
testbench patch then measured the latency at row 0 by reaching inside the
design, and the mutant, gate-level and activity runs did not build for the
same reason. The measurement moved into ``tb/stream_monitor.sv``, which
only the stream check binds into the testbench.

On the release 1.2 sources the stream check ran 1,254 runs and passed all
(5 min 36 s at 8 jobs): 1,216 of the pointer-delay sweeps, 10 with a
walking phase, 12 of bursts and 16 under backpressure. On a copy with the
limit of 6 put back, 1,217 of the same runs failed.

==============================  =====================  =====================
Figure                          Limit 7 (release 1.2)  Limit 6
==============================  =====================  =====================
Worst input beats a window      999 (walking, 797 ps)  856
Worst output beats a window     999 (walking, 797 ps)  856
Worst latency at row 0          7.44 ns, 8 cycles      6.71 ns
                                (w450 r450)
Worst return to the full rate   11 cycles (ready low)  never
==============================  =====================  =====================

The latency grows with the write pointer's delay alone, about 7.0 ns plus
that delay, as the specification derives, and the read pointer's delay
leaves it unchanged. With the limit of 6 every delay pair but 0 and 0
fails at some phases (875 beats, 856 at the larger delays), the walking
phase at 803 ps gives 974 with no delay, and no backpressure run returns to
the full rate.

7.3 Sign-off of the ECO and the runs before the release run
-----------------------------------------------------------

The first whole sign-off run of the release 1.2 fabric with the final
testbench, made with ``--record`` in the work tree on commit ``460ecbb``,
gave SIGNOFF PASS with 31 checks and wrote the rows ``fabric_eco12`` of
``runs/signoff.csv``. Its coverage of branches fell to 215 of 219 against
216 on release 1.1: with the limit of 7 the input no longer ran dry inside a
configuration write, so the controller's wait for its next row went
unreached. The testbench gained a write with 60% gaps between its beats,
and a bench and coverage run on a copy of the sources gave 217 of 219.

The own checks of release 1.2 in the work tree passed but for
``timed-netlist``. Its SS workload run took 1,000 beats a window, but the
testbench's latency estimate from the output's timing read 8 against the
RTL's 7, the gain of a cycle that review finding D1 describes. That
estimate is no longer compared with the RTL's, and the run passed on the
next attempt with no timing-check violation.

Four release runs were started. The first, on commit ``bec1637``, was
stopped after 11 minutes, when the work tree's ``timed-netlist`` check
showed the fault above. The second, on ``cc1f665``, was stopped after the
release 1.0 fabric's floorplan failed (ORD-0007): under ``make -j 2`` the
flow started its floorplan before synthesis had written its database, and
commit ``04e4f7b`` runs each side-by-side layout with ``-j 1``. The third,
on ``04e4f7b`` from a clone outside the project's folder, gave the same
sign-off verdicts and figures as the fourth, but its ``lock`` checks found
no lock to compare and stood as not applicable. The fourth is the release
run below.
