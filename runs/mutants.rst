.. ==========================================================================
.. mutants.rst: surviving mutants and the tests that caught them
.. ==========================================================================

========================
Mutants and better tests
========================

1. Random configurations
========================

The first mutant run of the fabric caught 15 of the 30 mutants drawn over
all modules, against 26 required. Most survivors were single bits in one
instance of the tile's logic deep in the array, for example:

.. code-block:: text

   survivor 0 (all): rtl/connection_box.sv:36: u_tile_r1_c2.u_site3.
     u_connection_box.selected[0] stuck at 0
   survivor 3 (all): rtl/track_driver.sv:24: u_tile_r1_c0.u_site0.
     u_switch_box.gen_driver[6].u_driver.registered inverted
   survivor 30 (all): rtl/config_controller.sv:553: u_config_controller.
     dropped_count[9] stuck at 0

The four operators of the bench route through a small part of the array
with every used track registered, so most multiplexers, bypasses and LUT
modes never reached the ports. A new bench run loads 36 configurations
grown backwards from the result wires, with about 30% of tracks bypassed
and most LUTs computing parities, and compares the results of each, started
with no input, against the reference model. A fault grader in the model
chose the configurations. Directed cases were added for the spine's
survivors (640 dropped beats, a held result across a fabric reset, a read
cut under backpressure).

The tile's own draw then left three survivors whose constant multiplexer
inputs no configuration selected, and the configurations now also take the
codes past the live sources. The table below gives the counts of that
round.

=====================  ===============  ===============
Draw                   Before           After
=====================  ===============  ===============
Fabric, all modules    15 of 30         28 of 30
Fabric, control        14 of 20         20 of 20
Tile, all modules      13 of 30         27 of 30
Tile, control          not recorded     20 of 20
=====================  ===============  ===============

The reset fix C2 of the review table later added a term that the fabric's
control draw picks, and 48 configurations in place of 36 caught one more
tile mutant, which left 28 of 30 and 19 of 20 in the fabric and 28 of 30
and 20 of 20 in the tile.

2. Bypass cells of the switch boxes
===================================

Each switch-box output ends in an AO22 cell that passes the segment
register when its enable is 1 (pin A2) and the straight-on wire when the
inverted enable is 1 (pin B2). The draws left four faults on these pins
alive, two in the fabric's draw and two in the tile's.

.. code-block:: text

   survivor 1 (all): rtl/bypass_cell.sv:17: u_tile_r0_c3.u_site2.
     u_switch_box.gen_driver[56].u_driver.u_bypass.enable_n inverted at pin B2
   survivor 27 (all): rtl/bypass_cell.sv:17: u_tile_r1_c3.u_site2.
     u_switch_box.gen_driver[35].u_driver.u_bypass.enable_n stuck at 1 at pin B2
   survivor 5 (all): rtl/bypass_cell.sv:17: u_site2.u_switch_box.
     gen_driver[9].u_driver.u_bypass.enable stuck at 1 at pin A2
   survivor 16 (all): rtl/bypass_cell.sv:17: u_site3.u_switch_box.
     gen_driver[14].u_driver.u_bypass.enable stuck at 1 at pin A2

A fault at pin A2 shows only on a bypassed output whose register holds a 1
while its straight-on wire is 0, and a fault at pin B2 only where the
straight-on wire carries a 1 to the results. The random configurations
bypass an output only when its straight-on wire comes from another output
and the output happens to lie in the tree of the results, so many outputs
were never bypassed with a register that toggles.

2.1 The sweep run
-----------------

A twelfth bench run, ``track_sweep``, loads five configurations. The two
entry operators are routed by the model's router and take a stream of 64
beats, and the three sweep configurations run without input, with valid
held at 1 by a LUT at site (0, 1), so that every fabric cycle gives a
result. The bench compares each result with the model, cycle for cycle in
the sweep configurations (64 awaited and 128 stored for each). The table
below gives the five.

====================  ===========  ==========================================
Configuration         Input        Outputs bypassed
====================  ===========  ==========================================
``entry_bypassed``    64 beats     The 130 outputs whose straight-on wire is
                                   a bit of the input edge register (row 0
                                   heading north, and outputs 8 and 9 heading
                                   north at site (0, 1), fed by valid and last)
``entry_registered``  64 beats     None. The same 130 outputs are registered
                                   and read their stream bit straight on
``registered``        none         Outputs at even places from 2 along their
                                   line, and 243 outputs on a tied wire with
                                   no successor
``alternate``         none         Outputs at odd places along their line,
                                   and 263 outputs on a tied wire with no
                                   successor
``starts``            none         The first output of every line, and 5
                                   outputs on a tied wire with no successor
====================  ===========  ==========================================

A line is a chain of outputs joined by straight-on wires. Its first output
has a tied wire (or, in a run without input, the stream, which is 0 there).
The second output of a line needs the first registered both when it is
registered and when it is bypassed, and the first needs a configuration of
its own to be bypassed, so three configurations are the fewest for the runs
without input. Each of the 512 outputs on a tied wire with no successor,
less the valid flag's, is bypassed in one of them, first by the parity of
its index, and moved to the next when that configuration's tree cannot
reach it. The entry operators are eight cycles deep, since valid and last
turn back from site (0, 1) through six more registers.

The model grows each sweep configuration back from the results as a tree.
An output that is bypassed or placed inside a line reads its straight-on
wire, and the first output of each line reads the end of another line or a
LUT of its own site, whose cluster inputs take up to five line ends. Every
LUT is the parity of its inputs and its own output, inverted where its
inputs are constant, so every line carries a signal that toggles, and no
track is read twice in the tree, so no change cancels on its way to the
results. The fault grader takes both pins of every bypass cell, and the
case generator stops when any fault that a configuration can show is not
shown:

.. code-block:: text

   sweep registered: 563 outputs bypassed, 1791 targets, 2687 of 2687 bypass-cell faults shown
   sweep alternate: 1031 outputs bypassed, 1791 targets, 2687 of 2687 bypass-cell faults shown
   sweep starts: 453 outputs bypassed, 389 targets, 617 of 2687 bypass-cell faults shown
   sweep: all 5374 bypass-cell faults that a run without input can show are shown
     within 64 results of each configuration
   entry_bypassed: all 260 bypass-cell faults of the entry outputs shown
   entry_registered: all 260 bypass-cell faults of the entry outputs shown

The run takes 2,335 fabric cycles (0.15 s of the bench's time), and its
five loads take 1,410 configuration beats. The twelve runs took 3.6 s
together.

2.2 Outputs that no test can show
---------------------------------

Of the array's 2,048 outputs, 256 drive a track that leaves the array, so
no path from them reaches a port, and no fault of their cells can be seen.
The table below lists them.

=====================================  =========================================  =====
Outputs                                Instances                                  Count
=====================================  =========================================  =====
Heading north in site row 3            ``u_tile_r1_c*``, sites 2 and 3,           128
                                       ``gen_driver[0]`` to ``[15]``
Heading east in site column 7          ``u_tile_r*_c3``, sites 1 and 3,           64
                                       ``gen_driver[16]`` to ``[31]``
Heading west in site column 0          ``u_tile_r*_c0``, sites 0 and 2,           64
                                       ``gen_driver[48]`` to ``[63]``
=====================================  =========================================  =====

Another 766 outputs reach a port but have a straight-on wire tied low at
the array's edge, so pin B2 gates a constant 0 and its faults change
nothing. The sweep shows their pin A2 faults. The table below gives them.

=============================================================  =====
Outputs with a tied straight-on wire                           Count
=============================================================  =====
Length-one heading east in site column 0                       32
Length-four heading east in site columns 0 to 3                128
Length-one heading west in site column 7                       32
Length-four heading west in site columns 4 to 7                128
Length-four heading north in site rows 1 and 2, but the flags  126
Length-one heading south in site row 3                         64
Length-four heading south                                      256
=============================================================  =====

Survivors 1 and 27 of the fabric's draw are of this kind. Output 56 of
``u_tile_r0_c3.u_site2`` heads west on a length-four track whose
straight-on wire enters tile column 3 at ``east_l4_in[48]``, and output 35
of ``u_tile_r1_c3.u_site2`` heads south on a length-one track whose wire
enters tile row 1 at ``north_l1_in[3]``. The fabric ties both ports low
(``g_east_ties`` and ``g_north_ties``), so each cell's pin B1 is 0 and the
mutants are equivalent. The sign-off command's proof did not finish on the
whole fabric, so they stay survivors.

The register enable of the valid flag's own output (output 40 of
``u_tile_r0_c0.u_site2``) cannot be shown stuck at 1 either, because
bypassing that output stops every result, so no working configuration
bypasses it.

3. Reset acknowledge
====================

The third survivor of the fabric is in the reset handshake.

.. code-block:: text

   survivor 103 (control): rtl/reset_control.sv:162: u_reset_control.
     noc_port_high stuck at 1 in 'noc_port_high && noc_clearing', in the
     logic of u_reset_control.noc_acknowledge

``noc_clearing`` already falls one ``noc_clk`` cycle after the
synchronized port, so the term changes the acknowledge only in the cycle in
which the synchronized ``noc_rst_n`` falls while clearing is high. The
mutant then holds the acknowledge one cycle longer.

The four-state reset check was run on the RTL with the mutant applied by
hand in a copy of the project. The table below gives its results, which are
those of the unchanged RTL.

==================  ==============  ===============  ========
Bench run           Edges checked   Unknown edges    Releases
==================  ==============  ===============  ========
config_readback     1,956           0                1
reset_pulses        2,060           0                4
noc_reset           1,183           0                3
fabric_reset        4,191           0                6
==================  ==============  ===============  ========

At power-up the acknowledge is known one cycle later, and clearing has its
own reset, so no unknown remains after reset.

A separate two-state bench, not kept in the project, then pulsed
``fabric_rst_n`` low for 2 ns and ``noc_rst_n`` low for two ``noc_clk``
cycles, starting 0 to 47 ``noc_clk`` cycles after the fabric reset, and
timed the last rise of ``s_axis_tready`` after the later port rose. Both
RTLs gave the same times except at the five offsets in the table below,
where the second reset falls inside the clearing phase of the first.

======================  ====================  ====================
Offset (noc_clk)        Release, RTL (ns)     Release, mutant (ns)
======================  ====================  ====================
5                       14.2                  10.2
7                       13.4                  5.4
9                       15.0                  4.6
10                      16.6                  18.2
11                      16.6                  17.4
======================  ====================  ====================

The mutant therefore changes only when the ports are released after such
a double reset, by up to 10.4 ns earlier or 1.6 ns later, and every release
stays within the 24 ``fabric_clk`` cycles that the Aizpute-eFPGA
Interface, section 6, allows. No bench run checks the exact release cycle,
and none was added, since it would fix the handshake's own timing in the
bench rather than a rule of the interface. The mutant stays a survivor. No
proof was run, since this timing difference can be seen by a two-state test
in principle.

4. Results
==========

The mutant checks of both levels were run with ``--only bench,mutants`` on
the RTL and cases above. The table below gives the counts before and after
the sweep run.

=====================  ===============  ===============
Draw                   Before           After
=====================  ===============  ===============
Fabric, all modules    28 of 30         28 of 30
Fabric, control        19 of 20         19 of 20
Tile, all modules      28 of 30         30 of 30
Tile, control          20 of 20         20 of 20
=====================  ===============  ===============

The sweep run caught both tile survivors, and the mutant lists name it as
the catching run of 17 of the tile's 50 mutants and 12 of the fabric's.
The lines below are from the tile's list and from the log of mutant 16.

.. code-block:: text

   5,all,caught,test=track_sweep,rtl/bypass_cell.sv:17: u_site2.u_switch_box.gen_driver[9]...
   16,all,caught,test=track_sweep,rtl/bypass_cell.sv:17: u_site3.u_switch_box.gen_driver[14]...
   BENCH FAIL sweep configuration 0 result 6: last 1 data 08cf0009085700550241005520d982fd,
     expected last 1 data 08cf0009085700550041005520d982fd

Mutant 5 sits on output 9 heading north at site (0, 1) in the fabric's
first tile, whose straight-on wire carries last, and fails in
``entry_bypassed`` with a last flag on the wrong beat (result of beat 290). The three fabric
survivors remain, survivors 1 and 27 because their faults change nothing
and survivor 103 because it changes only the release timing.

3. Release 1.1
==============

The tile's draw on the patched RTL first left one survivor, an unused
crossbar choice of LUT 2 at site 1 (``rtl/cluster.sv:32``) that release
1.0's random configurations had caught by chance. The patched model adds 34
sweep configurations that read every unused crossbar choice, and the tile's
draw then killed 30 of 30 and 20 of 20.

The fabric's draw on the patched RTL killed 26 of 30 and 19 of 20 in the
first whole sign-off of the ECO. Survivors 1, 27 and 103 are those of
release 1.0. Two were new, both caught in release 1.0 only by
``random_configs``, whose configurations the patched model draws anew:

.. code-block:: text

   11,all,survived,,rtl/cluster.sv:32: u_tile_r0_c2.u_site2.u_cluster.crossbar_choices[1] stuck at 0
     in the logic of u_tile_r0_c2.u_site2.u_cluster.gen_lut[1].lut_inputs
   25,all,survived,,rtl/connection_box.sv:36: u_tile_r0_c2.u_site0.u_connection_box.gen_input[13].choices[8]
     stuck at 0 in the logic of u_tile_r0_c2.u_site1.u_connection_box.selected

Tile r0_c2 is frame 2, so the faults lie at sites (4, 1) and (4, 0) or
(5, 0) of the array. The model's fault grading of the 1.1 cases showed
three of the four candidate connection-box faults and three of the six
crossbar inputs in the random configurations, and one and none in the
sweep. Six sweep configurations aimed at these selects now show all ten
(``targets: 6 configurations show all 10 aimed choice faults within 64
results``). A general sweep of every connection-box and crossbar choice
was not written. In the release run the fabric's ECO draw killed 28 of 30
and 19 of 20, with survivors 1, 27 and 103 alone left, as in release 1.0
(``runs/runs.rst``, 5.5).
