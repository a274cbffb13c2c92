.. ==========================================================================
.. integration.rst: notes for the accelerator's top-level owner
.. ==========================================================================

==================================
Aizpute-eFPGA Integration Notes
==================================

1. Block
========

The fabric is one hard block of 368.514 um by 214.464 um (LEF class BLOCK)
in ASAP7, with its origin at the south-west corner. Its eight tiles are
merged into its GDS. Every signal pin lies on the south edge on
M5, facing the NoC bridge, and the supplies enter only through the bumps over
the block (section 7). The ports and every rule seen at them are given in
*Aizpute-eFPGA Interface*, and the grid in *Aizpute-eFPGA Specification*,
section 7.

1.1 Runs
--------

Every measured figure in this document names the run that it comes from,
and each stands in one place only. The runs are listed below. When a later
run refreshes a figure, the figure is changed where it stands and the run is
entered here.

====  =====================================================================
Run   Source
====  =====================================================================
S     Whole sign-off run of the release 1.0 fabric in the release run of
      commit ``5e9851f`` (SIGNOFF PASS under the release bars),
      ``build/signoff/fabric/report.json``
T     Whole sign-off run of the tile in the same release run (SIGNOFF
      PASS), ``build/signoff/tile/report.json``
F     The project's own checks (``make own-checks``) of the same release
      run, on runs S and T, which read both levels flat, ``build/checks/``
TE    Whole sign-off run of the release 1.1 tile in the same release run,
      ``build/signoff/tile_eco/report.json``
SE    Whole sign-off run of the release 1.1 fabric in the same release run,
      ``build/signoff/fabric_eco/report.json``
FE    The project's own checks of release 1.1 (``make own-checks-eco``) on
      runs TE and SE, ``build/checks_eco/``
T2    Whole sign-off run of the release 1.1 tile in the release run of
      release 1.2, commit ``04e4f7b`` (SIGNOFF PASS under the release
      bars), ``build/signoff/tile_eco/report.json``
S2    Whole sign-off run of the release 1.2 fabric in the same run (SIGNOFF
      PASS), ``build/signoff/fabric_eco12/report.json``
F2    The project's own checks of release 1.2 (``make own-checks-eco12``) on
      runs T2 and S2, ``build/checks_eco12/``
T3    Whole sign-off run of the release 2.0 tile in the release run of
      release 2.0, commit ``35c9fcc`` (SIGNOFF PASS under the release
      bars), ``build/signoff/tile_g11/report.json``
S3    Whole sign-off run of the release 2.0 fabric in the same run (SIGNOFF
      PASS), ``build/signoff/fabric_g11/report.json``
F3    The project's own checks of release 2.0 (``make own-checks-g11``) on
      runs T3 and S3, ``build/checks_g11/``
T4    Whole sign-off run of the release 2.0 tile in the release run of
      release 2.1, commit ``ebbd8ee`` (SIGNOFF PASS under the release
      bars), ``build/signoff/tile_g11/report.json``
S4    Whole sign-off run of the release 2.1 fabric in the same run (SIGNOFF
      PASS), ``build/signoff/fabric_g21/report.json``
F4    The project's own checks of release 2.1 (``make own-checks-g21``) on
      runs T4 and S4, ``build/checks_g21/``
T5    Whole sign-off run of the release 2.0 tile in the release run of
      release 2.2, commit ``ff0c096`` (SIGNOFF PASS under the release
      bars), ``build/signoff/tile_g11/report.json``
S5    Whole sign-off run of the release 2.2 fabric in the same run (SIGNOFF
      PASS), ``build/signoff/fabric_g22/report.json``
F5    The project's own checks of release 2.2 (``make own-checks-g22``) on
      runs T5 and S5, ``build/checks_g22/``
====  =====================================================================

2. Placement and pins
=====================

The pins are listed below by interface. Stream bit ``i`` of both streams
has its pin under site column ``i / 16``, and the clocks, resets, stream
handshakes and ``scan_en`` sit at the middle of the edge. The table is
generated from the fabric's LEF by ``scripts/pin_table.py``
(``python3 scripts/pin_table.py build/fabric/views/fabric.lef``) and pasted
here. Positions are pin centres along the edge, measured from the block's
origin.

=======================  =====  ==========  =====  ======  ===================================
Pin                      Dir    Side        Layer  Shapes  Centres and shape (um)
=======================  =====  ==========  =====  ======  ===================================
**Clocks**
``fabric_clk``           in     south       M5     1       x 183.756, 0.024 x 0.084
``noc_clk``              in     south       M5     1       x 184.764, 0.024 x 0.084
**Resets**
``fabric_rst_n``         in     south       M5     1       x 183.276, 0.024 x 0.084
``noc_rst_n``            in     south       M5     1       x 185.244, 0.024 x 0.084
**AXI4-Stream input**
``s_axis_tdata[127:0]``  in     south       M5     128     x 6.684 to 362.940, 0.024 x 0.084
``s_axis_tvalid``        in     south       M5     1       x 181.260, 0.024 x 0.084
``s_axis_tready``        out    south       M5     1       x 181.740, 0.024 x 0.084
``s_axis_tlast``         in     south       M5     1       x 182.268, 0.024 x 0.084
``s_axis_tuser``         in     south       M5     1       x 182.748, 0.024 x 0.084
**AXI4-Stream output**
``m_axis_tdata[127:0]``  out    south       M5     128     x 5.580 to 361.836, 0.024 x 0.084
``m_axis_tvalid``        out    south       M5     1       x 185.772, 0.024 x 0.084
``m_axis_tready``        in     south       M5     1       x 186.252, 0.024 x 0.084
``m_axis_tlast``         out    south       M5     1       x 186.780, 0.024 x 0.084
``m_axis_tuser``         out    south       M5     1       x 187.260, 0.024 x 0.084
**Scan**
``scan_in[15:0]``        in     south       M5     16      x 7.788 to 326.268, 0.024 x 0.084
``scan_out[15:0]``       out    south       M5     16      x 8.940 to 327.372, 0.024 x 0.084
``scan_en``              in     south       M5     1       x 184.236, 0.024 x 0.084
**Supply**
``VDD``                  inout  over block  M9     59      x 1.450 to 363.950, 1.600 x 212.238
``VSS``                  inout  over block  M9     59      x 4.570 to 367.070, 1.600 x 212.238
=======================  =====  ==========  =====  ======  ===================================

3. Clocks and port timing
=========================

3.1 Clocks
----------

``fabric_clk`` (1.0 GHz) and ``noc_clk`` (1.25 GHz) are asynchronous. The
stream ports' budgets count from the mean arrival of ``noc_clk`` at the
fabric's port registers, so the NoC bridge is balanced to that arrival. The
measured insertion delays are given below, in ps. The port registers' mean
comes from run S, which times each tile by its Liberty view. The latest
register and the skew come from run F, which times both levels flat.

==============  ======  ===========  ===========  ======
Clock           Corner  Port regs,   Latest reg.  Skew
                        mean (S)     (F)          (F)
==============  ======  ===========  ===========  ======
``fabric_clk``  SS      322.7        370.2        30.2
``fabric_clk``  FF      222.0        264.2        29.7
``noc_clk``     SS      119.7        132.2        5.9
``noc_clk``     FF      79.2         88.3         6.9
==============  ======  ===========  ===========  ======

Apart from ``fabric_rst_n``, the only ports timed on ``fabric_clk`` are the
scan ports of the chains other than chain 8.

3.2 Port budgets
----------------

The Liberty views were written from the routed block with its clock trees
propagated and no source latency, so their arcs count from the clock pins
and include the block's own insertion delay. The layout was closed against
the budgets below, which are what the views assume of the top level. Delays
are input delays of inputs and output delays of outputs, in ps, in function
mode. Every input is driven by a ``BUFx4`` and every
output loaded with 10 fF, with 30 ps of setup and 10 ps of hold uncertainty
and 5% derating.

==============  ================================  ==========  ====  ===  ==============
Group           Ports                             Clock       Max   Min  Counted from
==============  ================================  ==========  ====  ===  ==============
Stream in       ``s_axis_tdata``, ``_tvalid``,    noc_clk     360   0    Port
                ``_tlast``, ``_tuser``,                                  registers'
                ``m_axis_tready``                                        mean arrival
Stream out      ``m_axis_tdata``, ``_tvalid``,    noc_clk     360   0    Port
                ``_tlast``, ``_tuser``,                                  registers'
                ``s_axis_tready``                                        mean arrival
Scan, chain 8   ``scan_in[8]``, ``scan_out[8]``   noc_clk     400   0    Port
                                                                         registers'
                                                                         mean arrival
Scan, others    The other ``scan_in`` and         fabric_clk  500   0    Port
                ``scan_out`` bits                                        registers'
                                                                         mean arrival
Resets          ``fabric_rst_n``                  fabric_clk  500   0    Clock port
Resets          ``noc_rst_n``                     noc_clk     400   0    Clock port
==============  ================================  ==========  ====  ===  ==============

Each reset port also keeps a bound of 800 ps to its synchronizer and has no
hold check. ``scan_en`` is held at 0 in function mode and at 1 in shift mode,
and no sign-off mode times a path from it (section 6.3). In shift mode both
clocks run at 10 ns and every scan and stream port has 4,000 ps of input or
output delay.

4. Reset
========

Both reset ports are active low and asynchronous, and each feeds a two-flop
synchronizer. ``noc_rst_n`` also withdraws ``m_axis_tvalid`` at once through
one AND cell, since the NoC's receiver is reset by the same signal. The
constraints disable that cell's arc from the port, so the hand-off views have
no timing arc from ``noc_rst_n`` to ``m_axis_tvalid``. Each must be held low
for at least two cycles of its own clock while both clocks run. A reset
request holds from the moment either domain sees its port low until both
domains have acknowledged it and both ports are high again. The stream
handshakes stop first (``s_axis_tready`` low), and the ports are released
within 24 ``fabric_clk`` cycles after the later reset port rises.

At power-up both clocks are started, both resets are held low for their
minimum width, and both are released in either order. Once
``s_axis_tready`` is high the fabric is configured (section 5). Both resets
are held high while the tester shifts.

The effect of each reset alone is summarized below. The full rules, and the
case of both together, are given in *Aizpute-eFPGA Interface*, sections 5
and 6.

==========================  ===========================  ==========================
Item                        ``fabric_rst_n`` alone       ``noc_rst_n`` alone
==========================  ===========================  ==========================
Configuration bits          Kept                         Kept
Tile-valid flags            Cleared                      Kept
Running state               Cleared                      Kept
Both FIFOs                  Emptied                      Emptied
Fabric and edge registers   Reset                        Reset
Input packet cut short      A configuration packet is    Forgotten, the next beat
                            discarded to its             starts a packet
                            ``s_axis_tlast``, not
                            counted. A data packet's
                            beats are dropped and
                            counted in the next status
                            beat
Output beat offered         Held until taken             Withdrawn at once
Afterwards                  Configure again, then start  Runs on with its
                                                         configuration
==========================  ===========================  ==========================

5. Configuration
================

After power-up and after every ``fabric_rst_n`` the fabric must be
configured before it runs, since the configuration bits have no reset. The
sequence is given below, with R = 33 rows a frame.

======  =========================================  =====================
Step    Packet                                     Beats
======  =========================================  =====================
1 to 8  Write of frame ``f`` = 0 to 7: header,     R + 2 = 35 each
        R rows and a CRC beat
9       Start: header and CRC beat                 2
Total                                              8 (R + 2) + 2 = 282
======  =========================================  =====================

Every packet is answered by one status beat on ``m_axis`` with
``m_axis_tuser`` = 1, and the host checks that its code is 0 before the next
step. A start is refused (code 9) until all eight tiles hold a frame whose CRC
passed. A data beat that reaches the head of the input FIFO while the fabric
is not running is dropped and counted in the next status beat. The packet
formats and codes are given in *Aizpute-eFPGA Interface*, section 3.

6. Test
=======

6.1 Scan chains
---------------

Every flip-flop is a scan flip-flop, configuration bits included, and the
fabric has 16 chains from ``scan_in`` to ``scan_out``. Each chain holds one
clock domain. A tile chain holds 1,189 flip-flops, and chains 9 and 10 take
the tile chains of column 2 that chain 8, the ``noc_clk`` chain, leaves. The
chains are listed below. Their contents are traced in the fabric's final
netlist, and their lengths and polarities are those of the scan check of run
F, which shifts a pattern through every chain. An inverted chain gives the
complement of the bits shifted in.

=====  ============  ======  ============================  ======  ==========
Chain  Clock         Length  Tile chains, in shift order   Spine   Output
=====  ============  ======  ============================  ======  ==========
0      fabric_clk    2,603   r1_c0 0, r0_c0 0              225     inverted
1      fabric_clk    2,603   r1_c0 1, r0_c0 1              225     inverted
2      fabric_clk    2,604   r1_c0 2, r0_c0 2              226     true
3      fabric_clk    2,603   r1_c0 3, r0_c0 3              225     inverted
4      fabric_clk    2,604   r1_c1 0, r0_c1 0              226     true
5      fabric_clk    2,603   r1_c1 1, r0_c1 1              225     inverted
6      fabric_clk    2,604   r1_c1 2, r0_c1 2              226     true
7      fabric_clk    2,603   r1_c1 3, r0_c1 3              225     inverted
8      noc_clk       1,525   none                          1,525   inverted
9      fabric_clk    3,567   r1_c2 1, r1_c2 0, r0_c2 1     0       inverted
10     fabric_clk    3,567   r1_c2 2, r0_c2 2, r0_c2 0     0       inverted
11     fabric_clk    2,604   r1_c2 3, r0_c2 3              226     true
12     fabric_clk    2,603   r1_c3 0, r0_c3 0              225     inverted
13     fabric_clk    2,604   r1_c3 1, r0_c3 1              226     true
14     fabric_clk    2,603   r1_c3 2, r0_c3 2              225     inverted
15     fabric_clk    2,604   r1_c3 3, r0_c3 3              226     true
=====  ============  ======  ============================  ======  ==========

6.2 Shift
---------

The tester shifts both clocks at a period of 10 ns from one source, with
``scan_en`` high and both resets high. The longest chain sets the load,
3,567 cycles or 35.67 us. No chain passes between the clocks, so the hold
of the function paths between them is not checked in shift mode.

6.3 Settling of ``scan_en``
---------------------------

``scan_en`` is held constant in both timing modes, so the tester must leave
it time to settle between the last shift edge and the capture edge, and
again before the next shift. The flat clock check of run F lifts the case
analysis on ``scan_en`` and times it from an edge at its port to every scan
flip-flop and clock gate of each clock, at SS with setup, uncertainty and
derates. ``scan_en`` must be stable at its port 526.0 ps before the capture
edge reaches the ``fabric_clk`` port (the test enable of a tile's clock
gate sets it), and 441.4 ps before the edge at the ``noc_clk`` port. At the
tester's period of 10 ns, a change of ``scan_en`` made just after the last
shift edge settles well before the next edge.

7. Power
========

7.1 Bumps
---------

Supply enters only through 28 bumps at 50 um pitch over the block, 7 columns
by 4 rows with 16 um pads, VDD and VSS in a checkerboard with VDD at the
south-west corner. The M9 straps under them are the LEF's supply pins. The
LEF obstructs M1 to M9 over the whole outline, so the accelerator's own
signals may use no layer over the block. The bumps are listed below. The
fabric's floorplan stage writes this table with ``scripts/bump_map.py``, as
``bump_map.rst`` beside ``bump_map.csv`` in ``build/fabric/bumps/``, and it
is pasted here.

=======  ========  ========  ====  ========
Bump     x (um)    y (um)    Net   Pad (um)
=======  ========  ========  ====  ========
B_0_0      34.260    32.230  VDD       16.0
B_1_0      84.260    32.230  VSS       16.0
B_2_0     134.260    32.230  VDD       16.0
B_3_0     184.260    32.230  VSS       16.0
B_4_0     234.260    32.230  VDD       16.0
B_5_0     284.260    32.230  VSS       16.0
B_6_0     334.260    32.230  VDD       16.0
B_0_1      34.260    82.230  VSS       16.0
B_1_1      84.260    82.230  VDD       16.0
B_2_1     134.260    82.230  VSS       16.0
B_3_1     184.260    82.230  VDD       16.0
B_4_1     234.260    82.230  VSS       16.0
B_5_1     284.260    82.230  VDD       16.0
B_6_1     334.260    82.230  VSS       16.0
B_0_2      34.260   132.230  VDD       16.0
B_1_2      84.260   132.230  VSS       16.0
B_2_2     134.260   132.230  VDD       16.0
B_3_2     184.260   132.230  VSS       16.0
B_4_2     234.260   132.230  VDD       16.0
B_5_2     284.260   132.230  VSS       16.0
B_6_2     334.260   132.230  VDD       16.0
B_0_3      34.260   182.230  VSS       16.0
B_1_3      84.260   182.230  VDD       16.0
B_2_3     134.260   182.230  VSS       16.0
B_3_3     184.260   182.230  VDD       16.0
B_4_3     234.260   182.230  VSS       16.0
B_5_3     284.260   182.230  VDD       16.0
B_6_3     334.260   182.230  VSS       16.0
=======  ========  ========  ====  ========

The bumps stand on a mesh of M9 and M8 straps, given below as built, with
positions at strap centres. ``make check-bump-grid`` writes this table from
the strap shapes in the fabric's routed DEF, as ``bump-grid.rst`` in
``build/checks/``. The same target compares the grid description that the
bump map writes for the grid generator (``bump_grid.tcl``) with these
shapes strap by strap, and fails if any strap differs or if the table here
is not the one written. Every layer starts with a VDD strap, so M8 holds one
VSS strap fewer than VDD.

=====  ====  ==========  ==========  ==========  ============  ============  ======  ======================
Layer  Net   Direction   Width (um)  Pitch (um)  First (um)    Last (um)     Straps  Extent (um)
=====  ====  ==========  ==========  ==========  ============  ============  ======  ======================
M9     VDD   vertical    1.600       6.250       x 1.450       x 363.950     59      y 1.071 to 213.309
M9     VSS   vertical    1.600       6.250       x 4.570       x 367.070     59      y 1.071 to 213.309
M8     VDD   horizontal  1.600       6.250       y 5.670       y 211.920     34      x 0.650 to 364.750
M8     VSS   horizontal  1.600       6.250       y 8.790       y 208.790     33      x 3.770 to 367.870
=====  ====  ==========  ==========  ==========  ============  ============  ======  ======================

7.2 Current per bump
--------------------

The bumps do not share the current evenly. The current of a bump is the sum
of the currents that leave its feed points, the sign-off feed points under
its pad, in the current files of the drop analysis of run S, at the fabric's
power in the peak workload (section 7.3, the tiles included) and 0.7 V.
``make check-bump-current`` writes the tables below from those files, as
``bump-current.rst`` in ``build/checks/``. It fails if the feed points'
total differs by more than 1% from the analysed power over the supply, if a
feed point holds no node of the files, or if the tables here are not the
ones written.

The current of each bump is given below.

=======  ====  ============
Bump     Net   Current (mA)
=======  ====  ============
B_0_0    VDD           7.59
B_1_0    VSS           8.31
B_2_0    VDD          10.38
B_3_0    VSS           8.16
B_4_0    VDD           9.76
B_5_0    VSS           7.59
B_6_0    VDD           6.78
B_0_1    VSS           7.37
B_1_1    VDD           5.21
B_2_1    VSS           8.15
B_3_1    VDD           5.16
B_4_1    VSS           8.32
B_5_1    VDD           5.31
B_6_1    VSS           7.96
B_0_2    VDD           8.55
B_1_2    VSS           5.09
B_2_2    VDD           8.44
B_3_2    VSS           4.37
B_4_2    VDD           8.20
B_5_2    VSS           4.68
B_6_2    VDD           7.98
B_0_3    VSS           6.73
B_1_3    VDD           5.54
B_2_3    VSS           7.73
B_3_3    VDD           4.99
B_4_3    VSS           7.87
B_5_3    VDD           5.71
B_6_3    VSS           7.24
=======  ====  ============

The least, most and mean current of a bump on each rail are given below.
The currents scale with power, so at 1.25 times the workload's power the
busiest bump carries 13.0 mA.

====  =============  =============  =========  ===========
Net   Least (mA)     Most (mA)      Mean (mA)  Total (mA)
====  =============  =============  =========  ===========
VDD    4.99 (B_3_3)  10.38 (B_2_0)       7.11         99.6
VSS    4.37 (B_3_2)   8.32 (B_4_1)       7.11         99.6
====  =============  =============  =========  ===========

7.3 IR drop
-----------

The static drop of each level at the peak workload's power, measured at TT,
with its worst instance and that instance's place in the level's own
coordinates, is given below. The grid and its feed points are described in
*Aizpute-eFPGA Specification*, section 7.

======  ====  ============  =======  ==========================================  ===
Level   Rail  Drop          Power    Worst instance (um)                         Run
======  ====  ============  =======  ==========================================  ===
Tile    VDD   0.447%,       6.84 mW  ``output857`` (0.783, 16.470)               T
              3.13 mV
Tile    VSS   0.438%,       6.84 mW  ``output880`` (1.026, 16.200)               T
              3.07 mV
Fabric  VDD   1.046%,       69.7 mW  ``clkbuf_0_fabric_clk_root``                S
              7.32 mV                (188.676, 122.850)
Fabric  VSS   0.854%,       69.7 mW  ``u_tile_r0_c0`` (46.017, 75.905)           S
              5.98 mV
======  ====  ============  =======  ==========================================  ===

The budgets are 1.0% in the tile and 1.4% in the fabric. Static drop scales
with current, so the project's IR check adds the two levels' drops of each
rail and scales the sum to 1.25 times the workload's power, against the
target of 3%. It gives 1.867% on VDD and 1.615% on VSS (run F).

8. Views
========

``make handoff`` copies the views of both levels of release 1.0 into
``build/handoff/`` and those of release 1.1 into ``build/handoff_eco/``, and
``make handoff12`` those of release 1.2 into ``build/handoff_eco12/``. Each
release has one folder a level (``fabric/`` and ``tile/``) and a ``MANIFEST``
with the release, the commit and the checksum of every file. The targets fail
if the views are older than the level's GDS, or if the tile's abstract is not
the one that the fabric was laid out with. The files of each level are listed
below, ``<level>`` being ``fabric`` or ``tile``.

=======  ==========================================  ===================================
View     Files                                       Contents
=======  ==========================================  ===================================
GDS      ``<level>.gds``                             The fabric's with its tiles merged
LEF      ``<level>.lef``                             The tile's opens the centre pin
                                                     row on M6, and the fabric was laid
                                                     out with it
Liberty  ``<level>_slow.lib``, ``_typical.lib``,     SS (0.63 V, 100 C), TT (0.70 V,
         ``_fast.lib``                               25 C) and FF (0.77 V, 0 C)
Netlist  ``<level>.v``                               Final, the fabric's after its ECO
SPEF     ``<level>_slow.spef``, ``_typical.spef``,   The flow's extraction, the same in
         ``_fast.spef``                              all three, since the kit's
                                                     extraction rules have one model
SDC      ``<level>_func.sdc``, ``_shift.sdc``        The constraints of function and
                                                     shift mode that sign-off timed,
                                                     written out resolved on the
                                                     routed block
=======  ==========================================  ===================================

9. Not checked
==============

The following were not checked, and the accelerator's integration should
allow for them.

- The bench with SDF delays runs the random and sweep configurations at
  the fast corner only, since bypassed routes are not timed.
- No test patterns were generated, so the chains' fault coverage is not
  known. The scan check proves only that every chain shifts.
- The flat timing and clock checks run in the router's timer. Compared once
  with OpenSTA, they were equal or more pessimistic, but OpenSTA's own
  search of the length-four hops did not complete.
- Current density in the grid and at the bumps was not judged, and no
  dynamic drop was analysed. The activity leaves out glitch power.
- The two levels' drops were analysed apart and added.
- One set of extraction rules serves every corner, in the flow and in
  sign-off.
- The DRC deck ran on 163 of the fabric's 814 windows, and 169,438 markers
  in 14 rules that stock blocks also break were not judged. ASAP7 has no LVS
  deck, so the GDS's metal and vias were traced to the cells' pins with no
  device extracted, and the tiles only to their pins.
- The equivalence of the final netlist was proved with ``scan_en`` = 0 only.
- The kit has no antenna rules.
- The block was not simulated or timed together with the accelerator.

10. Release 1.1
===============

Release 1.1 changes the source of the switch-box right turn (select 2) and
nothing that the host or the accelerator's top level sees. The block's
outline, pins, LEF, netlist, placement and wiring are those of release 1.0.
The tile's multiplexer inputs were rewired on its released layout with no
cell added, removed, resized or moved, so the tile's GDS, Liberty and SPEF
views and the fabric's merged GDS and Liberty views are new. Both releases'
views are handed off (section 8).

10.1 Configuration images
-------------------------

The packets, their checks, the status beats and the configuration bit map
are the same in both releases, so a configuration image carries no mark of
the release that it was built for. A release 1.0 image written into a
release 1.1 fabric is accepted, every write and the start are answered with
code 0 and the fabric runs, but every route that takes a right turn reads
another wire and the results are wrong. The same holds the other way round.
The host must therefore identify the release with the release probe
(*Aizpute-eFPGA Interface*, section 7.2) before it loads an image. The
probe image is the same for both releases. Once it is written and started,
one data beat with all 128 bits set gives a result beat with bit 28 alone
set on release 1.0 and bit 31 alone on release 1.1. Any other result means
that the image was not loaded as written. Both releases' testbenches run
the probe and check its results beat for beat.

10.2 Views and figures
----------------------

The fabric's LEF, pins, netlist and constraints are the same in both
releases, so the accelerator's floorplan and connections need no change.
The views that differ, and the figures of release 1.1 that differ from
those given above for release 1.0, are listed below.

========================  ====================  ====================  ===
View or figure            Release 1.0           Release 1.1           Run
========================  ====================  ====================  ===
Tile GDS, Liberty, SPEF   released tile         rewired tile          TE
Fabric GDS                1.0 tiles merged      1.1 tiles merged      SE
Fabric Liberty            ``views/fabric``      ``views/fabric_eco``  SE
Fabric setup, hold        +42.3 ps, +5.6 ps     +40.5 ps, +5.6 ps     SE
Fabric power, workload    69.7 mW               70.7 mW               SE
Fabric drop, VDD and VSS  1.046%, 0.854%        1.049%, 0.869%        SE
``fabric_clk`` insertion  370.2 ps at SS, flat  373.0 ps at SS, flat  FE
========================  ====================  ====================  ===

The bump currents of release 1.1, written by ``make check-bump-current``
from run SE into ``build/checks_eco/bump-current.rst``, differ from those of
section 7.2 by 0.15 mA at most.

11. Known fault
===============

In both releases the input stream falls short of its throughput at the slow
corner. The input FIFO refuses a beat when its write-side fill count reaches
6 (*Aizpute-eFPGA Interface*, section 4.2), and that count trails the read
side by the round trip of the pointers through two synchronizers. With the
pointers' clock-to-output and wire time of the layout (110 to 126 ps at SS,
51 to 59 ps at FF) the round trip can be one cycle longer than the limit
covers, and ``s_axis_tready`` is then low in one cycle of eight under
sustained input.

The table below gives what was measured. Every beat is still accepted in
order, and in every other bench run on the final netlists with SDF delays
the beats at the ports equal the RTL's. The output stream was not measured
under these delays, since the bench stops at the input's shortfall.

======================================  ==================================
Case                                    Input beats a 1,000 fabric cycles
======================================  ==================================
RTL, no crossing delay, 32 phases       1,000
RTL, 55 ps crossing delay (FF)          875 at 16 of 32 phases
RTL, 100 to 150 ps crossing delay       875 at each of 32 phases
Final netlists, SDF delays at SS        875 at the one phase run
Final netlists, SDF delays at FF        1,000 at the one phase run
======================================  ==================================

A NoC that needs the full input rate must allow for 12.5% less at the slow
corner, and at half the clock phases at the fast corner. The fault is in the
spine's RTL. Release 1.2 (section 12) raises the fill limit to 7 and bounds
the pointers' crossings, and releases 1.0 and 1.1 keep the fault.

12. Release 1.2
===============

Release 1.2 raises the input FIFO's fill limit to 7 and bounds every FIFO
pointer's crossing at 300 ps, so that the input stream keeps its rate at
every corner and clock phase (*Aizpute-eFPGA Interface*, section 4.2;
*Aizpute-eFPGA Specification*, section 5.1). It was taken as a functional
ECO on the release 1.1 fabric: 4 cells of the spine's fill comparison were
removed and 9 added beside them, and only the changed nets were routed
again. The tiles are those of release 1.1, so release 1.1 images run on it
unchanged (*Aizpute-eFPGA Interface*, section 7.1). The block's outline,
pins and LEF are those of releases 1.0 and 1.1.

The views and figures of release 1.2 are listed below beside those of
release 1.1. ``make handoff12`` copies its views into ``build/handoff_eco12/``,
with the tile's views of release 1.1 and the release 1.2 fabric's, and its
function-mode SDC holds the pointer bounds.

========================  ======================  ======================  ===
View or figure            Release 1.1             Release 1.2             Run
========================  ======================  ======================  ===
Fabric netlist            15,894 synthesized      15,929 synthesized,     S2
                                                  9 cells added, 4
                                                  removed
Fabric Liberty            ``views/fabric_eco``    ``views/fabric_eco12``  S2
Fabric setup, hold        +40.5 ps, +5.6 ps       +40.5 ps, +5.6 ps       S2
Fabric power, workload    70.7 mW                 70.7 mW                 S2
Fabric drop, VDD and VSS  1.049%, 0.869%          1.049%, 0.869%          S2
Pointer crossings, SS     the same paths,         86.6 to 125.6 ps,       F2
                          bounded at 800 ps       bounded at 300 ps
Pointer skew sums, SS     not bounded             65.4 ps, 65.4 ps        F2
Input beats a 1,000       875 with SS delays      1,000 with SS delays    F2
cycles, final netlists
========================  ======================  ======================  ===

13. Release 2.0
===============

Release 2.0 is the 1.1 GHz speed grade: ``fabric_clk`` at 0.908 ns at SS,
0.63 V, 100 C, with the function, ports, configuration images, interfaces,
outline and pins of release 1.2 (*Aizpute-eFPGA Specification*, sections
4.1, 4.2 and 5.2). Both levels were laid out again from the release 1.2
sources, so its tile and fabric are new layouts with new views. Release
1.1 and 1.2 images run on it unchanged. ``noc_clk`` stays at 1.25 GHz and
the shift clock at 100 MHz.

What changes for the accelerator's top level is listed below. Every other
rule of this document holds as written for release 1.2.

==========================  =========================  =========================  ===
Item                        Release 1.2                Release 2.0                Run
==========================  =========================  =========================  ===
``fabric_clk`` period       1.000 ns                   0.908 ns                   \-
``fabric_clk`` insertion,   373.0 ps, 30.6 ps          489.8 ps, 44.7 ps          F3
latest register and skew,
SS
``noc_clk`` insertion, SS   132.2 ps                   136.1 ps                   F3
Function-mode budget of     500 ps                     454 ps, half the period    \-
the ``fabric_clk`` scan
ports (max)
Fabric power, workload      70.7 mW                    82.6 mW                    S3
Tile power, workload        6.97 mW                    8.25 mW                    T3
IR sum at 1.25 x the        1.865% VDD, 1.660% VSS     2.038% VDD, 1.967% VSS     F3
workload, tile and fabric
Bump currents               VDD 5.08 to 10.47 mA,      VDD 6.00 to 11.89 mA,      F3
                            VSS 4.45 to 8.45 mA        VSS 5.19 to 9.90 mA
Pointer crossing bound      300 ps                     180 ps with the first      \-
(``set_max_delay``)                                    flop's setup
Pointer crossings, SS       86.6 to 125.6 ps           94.9 to 114.6 ps           F3
Pointer skew sums, SS       65.4 ps, 65.4 ps           73.9 ps, 76.1 ps           F3
Latency bound, handshake    7.0 ns + d_w (8 cycles)    5.99 ns + d_w (7 cycles)   \-
to row 0
Fabric Liberty              ``views/fabric_eco12``     ``views/fabric_g11``       S3
==========================  =========================  =========================  ===

The stream ports' budgets (360 ps), the ``noc_clk`` scan chain's (400 ps), the
resets' and the shift-mode budgets do not change. The stream outputs of
release 2.0 settle within 385 ps of the ``noc_clk`` edge at the clock port at
SS, before its falling edge, although their budget allows 533 ps. The scan
chains have the lengths, order and inversions of section 6.1. ``make
handoff20`` copies the views of both levels into ``build/handoff_g11/`` with a
manifest, and the function-mode SDC there holds the 0.908 ns period and the
180 ps pointer bounds.


14. Release 2.1
===============

Release 2.1 is release 2.0 with the fabric laid out again, so that its
global routing no longer overflows in the channel between the tile rows
(*Aizpute-eFPGA Specification*, section 6.3). The tile is 2.0's layout
as released (the same DEF checksum). The function, ports, pins, outline,
clocks, modes, budgets and configuration images do not change, and the
fabric's LEF is the same file as 2.0's. What changes for the
accelerator's top level is listed below.

==========================  =========================  =========================  ===
Item                        Release 2.0                Release 2.1                Run
==========================  =========================  =========================  ===
Fabric GDS, netlist, SPEF   ``make handoff20``         ``make handoff21``, new    \-
                                                       layout
Fabric LEF                  2.0's                      The same as 2.0's          \-
Fabric Liberty              ``views/fabric_g11``       ``views/fabric_g21``       S4
``fabric_clk`` insertion,   489.8 ps, 44.7 ps          386.2 ps, 29.1 ps          F4
latest register and skew,
SS
``noc_clk`` insertion, SS   136.1 ps                   136.4 ps                   F4
Fabric power, workload      82.6 mW                    82.6 mW                    S4
IR sum at 1.25 x the        2.038% VDD, 1.967% VSS     2.204% VDD, 1.963% VSS     F4
workload, tile and fabric
Bump currents               VDD 6.00 to 11.89 mA,      VDD 6.01 to 12.05 mA,      F4
                            VSS 5.19 to 9.90 mA        VSS 5.25 to 9.90 mA
Pointer crossings, SS       94.9 to 114.6 ps           95.0 to 110.2 ps           F4
Pointer skew sums, SS       73.9 ps, 76.1 ps           69.4 ps, 71.5 ps           F4
==========================  =========================  =========================  ===

The stream ports' budgets, the pointer bounds (180 ps with the first
flop's setup), the latency bound and the scan chains are those of release
2.0. ``make handoff21`` copies the views of the 2.0 tile and the 2.1
fabric into ``build/handoff_g21/`` with a manifest; release 2.0 keeps
``make handoff20``.

15. Release 2.2
===============

Release 2.2 is the release 2.1 fabric laid out again on the mended sources:
only configuration packets are framed at the input, so a configuration
packet after ``fabric_rst_n`` is answered behind an open data packet, and
``m_axis_tvalid`` is low at every ``noc_clk`` edge at which ``noc_rst_n`` is
low and at the first edge after it rises (section 4). The tile is 2.0's
layout as released (the same DEF checksum). The ports, pins, outline,
clocks, budgets and configuration images do not change. The hand-off views
have no timing arc from ``noc_rst_n`` to ``m_axis_tvalid``. What else
changes for the accelerator's top level is listed below.

==========================  =========================  =========================  ===
Item                        Release 2.1                Release 2.2                Run
==========================  =========================  =========================  ===
Fabric GDS, netlist, SPEF   ``make handoff21``         ``make handoff22``, new    \-
                                                       layout
Fabric LEF                  2.0's                      The same as 2.0's          \-
Fabric Liberty              ``views/fabric_g21``       ``views/fabric_g22``, no   S5
                                                       ``noc_rst_n`` to
                                                       ``m_axis_tvalid`` arc
``fabric_clk`` insertion,   386.2 ps, 29.1 ps          373.5 ps, 20.1 ps          F5
latest register and skew,
SS
``noc_clk`` insertion, SS   136.4 ps                   137.5 ps                   F5
Fabric power, workload      82.6 mW                    82.8 mW                    S5
IR sum at 1.25 x the        2.204% VDD, 1.963% VSS     2.256% VDD, 1.967% VSS     F5
workload, tile and fabric
Bump currents               VDD 6.01 to 12.05 mA,      VDD 6.00 to 11.96 mA,      F5
                            VSS 5.25 to 9.90 mA        VSS 5.21 to 9.95 mA
Pointer crossings, SS       95.0 to 110.2 ps           99.6 to 115.2 ps           F5
Pointer skew sums, SS       69.4 ps, 71.5 ps           69.1 ps, 70.3 ps           F5
==========================  =========================  =========================  ===

``make handoff22`` copies the views of the 2.0 tile and the 2.2 fabric into
``build/handoff_g22/`` with a manifest, and the fabric's Liberty views are
in ``views/fabric_g22``. Releases 1.0 to 2.1 carry both faults.
