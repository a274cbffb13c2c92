.. ==========================================================================
.. specification.rst: Aizpute-eFPGA design specification
.. ==========================================================================

==============================
Aizpute-eFPGA Specification
==============================

1. Design
=========

Aizpute-eFPGA is an embedded FPGA fabric of eight identical tiles with
pipelined routing. It sits beside the accelerator's NoC and runs custom pre-
and post-processing operators. Data and configuration arrive on one 128-bit
AXI4-Stream input, and results, readback and status leave on one 128-bit
AXI4-Stream output, both on ``noc_clk`` (1.25 GHz). The fabric itself runs on
``fabric_clk`` (1.0 GHz). The two clocks are asynchronous.

The design has two levels. ``tile`` is a hardened partition, placed eight
times without mirroring in a 4-column by 2-row array. ``fabric`` is the top
level. Its own logic is a spine along the south edge that holds the stream
FIFOs, the configuration controller, run control and the edge registers. No
macro is used. The target process is ASAP7 and timing is signed off at SS,
0.63 V, 100 C.

The ports, packet formats and every rule visible at the ports are given in the
interface document (*Aizpute-eFPGA Interface*). This document gives the
architecture, the configuration bit map, the floorplan, the clocks and the
power grid.

1.1 Parameters
--------------

The design has one sizing parameter, the number of LUTs in a cluster. Trial
synthesis of the tile gave 14,400 cells at N = 4, 17,100 at N = 5 and 20,700
at N = 6, against an estimate of 22,000 placed cells a tile. N = 6 is used:
it fills the planned tile outline of about 83 um at 52% utilization and keeps
the whole-fabric load well within 400 beats. The values below are those of
the released configuration, with the formulas that derive them.

============================  =========================  =========
Parameter                     Formula                    Value
============================  =========================  =========
``LUTS_PER_CLUSTER`` (N)      chosen, 3 to 6             6
Cluster inputs (I)            3(N+1), up to a multiple   24
                              of 4
Cluster outputs               2N                         12
Crossbar select width (X)     ceil(log2(I + 2N))         6
Configuration bits a site     320 + 5I + 6NX + 65N       1,046
Chain length (R, rows)        ceil(bits a site / 32)     33
Configuration bits a tile     4 x 32 x R                 4,224
Frame length (words)          2R                         66
Write packet (beats)          R + 2                      35
Whole-fabric load (beats)     8(R + 2) + 2               282
============================  =========================  =========

The first plan gave the top's own logic 11,000 cells, beside 22,000 a tile and
about 187,000 placed cells in all. Its synthesis gives 15,894 cells, of which
4,456 are flip-flops, so the planned size of the top's own logic is corrected
to 16,000 synthesized and about 25,000 placed cells. The cause is the storage
that the plan counted as memory. Both stream FIFOs are built of flip-flops
(1,203 in the 8-entry input FIFO and 2,157 in the 16-entry output FIFO, with
their read multiplexers), the edge registers add 260, and the configuration
controller's CRC datapath folds a 128-bit beat into 32 bits in one cycle
through wide XOR trees (the top holds 820 XOR and XNOR cells). The tile's
figures stay within its estimate. The sizes measured at each build are given
in the README's table of targets.

2. Tile
=======

A tile is a 2 by 2 array of sites. Site ``s`` has column ``s % 2`` (0 on the
west) and row ``s / 2`` (0 on the south). Each site holds a switch box and a
logic cluster. The tile has no logic of its own beyond the ``rst`` and
``run`` registers, the ``cfg_shift`` and ``cfg_loop`` registers and the
buffers of the length-four feedthroughs.

2.1 Directions and tracks
-------------------------

A track is named by the direction in which it carries data (its heading):
north (0), east (1), south (2) and west (3). The left turn of heading ``d`` is
``(d + 3) % 4`` and the right turn is ``(d + 1) % 4``. No track turns back.

Each site starts 16 tracks in each heading, each driven by one switch-box
output. Outputs 0 to 7 drive length-one tracks, which end at the next site.
Outputs 8 to 15 drive length-four tracks, which pass three sites and end at
the fourth.

At every site boundary, in each heading, 8 length-one wires and 32 length-four
wires cross. A length-four wire is numbered by its position ``p`` (0 to 31) at
the boundary that it crosses. A wire started at a site crosses its first
boundary at ``p = o - 8`` (``o`` the output, 8 to 15). At each site that it
passes, ``p`` grows by 8. A wire that enters a site with ``p`` of 24 or more
ends there. So the positions rotate by 8 at every site, and every site sees
the same pattern.

The wires that enter a site heading ``d`` are named as follows.

=================  ==================================  ====================
Name               Wires                               Count a heading
=================  ==================================  ====================
End ``e``          ``e`` < 8: length-one wire ``e``;   16
                   ``e`` >= 8: length-four position
                   ``e + 16`` (24 to 31)
Pass ``p``         length-four position ``p``, 0 to    24
                   23, which leaves at ``p + 8``
=================  ==================================  ====================

2.2 Switch box
--------------

Every switch-box output is an encoded multiplexer tree of 16 inputs with a
4-bit select, followed by a register and a bypass. The register has a clock
enable (``run``) and a synchronous reset (``rst``, which wins). The bypass is
a kit cell behind a wrapper. When the output's enable bit is 1 the track is
driven by the register. When it is 0 the track is driven directly by the
straight-on wire (select 0 below), whatever the select, so a bypassed track
extends the wire that arrives heading the same way.

Only straight-on wires are bypassed because a bypass that followed the
multiplexer would let a configuration, a half-shifted frame or the random
state at power-up close a combinational loop through turns. Such loops hold
arbitrary values in silicon and cannot be evaluated by a cycle-based
simulator. A straight bypassed chain always ends at the array's edge, so the
routing has no combinational loop in any state. Turns are always registered.

The inputs of output ``k`` (0 to 15) heading ``d`` in release 1.0 are listed
below, with ``L = (d + 3) % 4`` (the heading of wires that turn right into
``d``) and ``R = (d + 1) % 4`` (wires that turn left into ``d``). Selects that
the table does not list give 0.

======  ==================================================================
Select  Source in release 1.0
======  ==================================================================
0       End ``k`` heading ``d`` (straight on)
1       End ``(k + 8) % 16`` heading ``R`` (left turn)
2       End ``(k + 4) % 16`` heading ``L`` (right turn)
3       Pass ``k`` heading ``R``
4       ``k`` < 8: pass ``k + 16`` heading ``R``; ``k`` >= 8: pass ``k - 8``
        heading ``L``
5       Pass ``k + 8`` heading ``L``
6 + j   Cluster output ``2j + (k % 2)``, for ``j`` = 0 to N - 1
======  ==================================================================

Release 1.1 is a functional ECO on the release 1.0 layout. It changes the
source of select 2 alone, as the table below gives. Every other select keeps
its release 1.0 source.

======  ==========================  =========================================
Select  Source in release 1.0       Source in release 1.1
======  ==========================  =========================================
2       End ``(k + 4) % 16``        End ``4((k / 4 + 1) % 4) + (k + 1) % 4``
        heading ``L`` (right turn)  heading ``L`` (right turn)
======  ==========================  =========================================

In both releases the right turn of an output reads the group of four ends
after its own (outputs 0 to 3 read ends 4 to 7, outputs 4 to 7 read ends 8
to 11, outputs 8 to 11 read ends 12 to 15 and outputs 12 to 15 read ends 0
to 3), so the length class of the source is the same. Release 1.1 reads the
next index of that group.

Every end therefore feeds three outputs (straight, left and right) and every
pass feeds two (left and right), as the directional single-driver pattern of
*Defect-Tolerant FPGA Switch Block and Connection Block with Fine-Grain
Redundancy for Yield Enhancement* (section 3) sets out. At N = 6 each
multiplexer has 12 live inputs.

In release 1.0 every turn keeps the track index modulo 4, so the routing
falls into four planes of 16 tracks a heading. A signal changes plane only
through a cluster, whose outputs reach both parities of ``k``. In release
1.1 selects 0, 1 and 3 to 5 still keep the plane, but a right turn moves a
signal from plane ``p`` to plane ``(p + 3) % 4``, so switch boxes alone join
the four planes.

Of the 2,048 switch-box outputs of the array, 1,664 are read by some switch
box. The other 384 are the 256 that leave the array at its north, east and
west edges and the 128 that head south from row 0, which feed only the
output edge register. The reach of the 1,664 read outputs, counted in the
reference model over every select of every switch box, is given below. The
bound is the largest, over the read outputs, of the fewest switch boxes that
a signal passes to reach every plane.

=================================  ===========  ===========================
Item                               Release 1.0  Release 1.1
=================================  ===========  ===========================
Read outputs that reach all four   0            1,664
planes
Bound (switch boxes)               none         6
Read outputs by switch boxes       none         3: 192, 4: 840, 5: 496,
needed                                          6: 136
=================================  ===========  ===========================

The plane above a signal's own takes three right turns, so no output needs
fewer than 3 switch boxes. Two effects raise the bound to 6. A chain of right
turns steps through the groups of ends in turn, so at least one of any three
turns is onto a length-four track. And a length-four track heading north or
south never ends inside the four site rows, so it can only turn as a pass,
which keeps its plane. Outputs that head towards an edge of the array, or
whose signal must first leave such a vertical length-four track, spend up to
three switch boxes more before their third right turn.

The stream's valid and last flags have one route each at the test
operators' depth, through straight-on wires and selects 1, 3 and 5, which
both releases share. The test operators are routed again on the release 1.1
pattern at their release 1.0 depths (6 cycles, and 8 for the two entry
operators).

2.3 Connection box
------------------

Cluster input ``i`` (0 to I - 1) selects one of 24 wires that enter the site
with a 5-bit select ``v``, and is registered (cycle 1 of the cluster). The
wire for ``v`` < 24 enters heading ``v / 6``:

=========  ==========================================
``v % 6``  Wire
=========  ==========================================
0          End ``i % 8`` (length one)
1          End ``(i + 4) % 8`` (length one)
2 to 5     Length-four position ``i % 8 + 8 (v % 6 - 2)``
=========  ==========================================

A select of 24 or more gives 0. The input registers have the clock enable
``run`` and the synchronous reset ``rst``.

2.4 Crossbar and LUTs
---------------------

Input ``j`` (0 to 5) of LUT ``n`` selects with an X-bit select ``v``: input
register ``v`` for ``v`` < I, output register ``v - I`` for ``v`` < I + 2N,
and 0 otherwise.

Each LUT has a truth table ``T[63:0]`` and a mode bit ``M``. With inputs
``a[5:0]``:

- output 0 is ``T[a[5:0]]`` when ``M`` = 0 (one 6-input function), and
  ``T[a[4:0]]`` when ``M`` = 1 (the lower 5-input function);
- output 1 is always ``T[32 + a[4:0]]`` (the upper 5-input function).

Cluster output ``2n + m`` is output ``m`` of LUT ``n``, registered with the
clock enable ``run`` and the synchronous reset ``rst`` (cycle 2).

2.5 Configuration bits
----------------------

A site's configuration bits are numbered from 0 in the order below. Each
field is stored least significant bit first.

=================================  ==========  =============================
Field                              Width       First bit
=================================  ==========  =============================
Switch-box output ``o = 16d + k``  4 select,   ``5o`` (select), ``5o + 4``
                                   1 enable    (enable)
Connection-box input ``i``         5           ``320 + 5i``
Crossbar, LUT ``n`` input ``j``    X           ``320 + 5I + X(6n + j)``
LUT ``n`` truth table              64          ``320 + 5I + 6NX + 65n``
LUT ``n`` mode                     1           the bit after its table
=================================  ==========  =============================

The bits sit in flip-flops beside the multiplexers that they set. Each site
owns 32 chains of R flip-flops, chain ``32s + c`` of the tile for site ``s``.
Site bit ``b`` sits in chain ``32s + b / R`` at stage ``b % R``, where stage 0
is the first flip-flop behind the chain's input. Slots past the last field are
padding, so every chain has exactly R stages.

While ``cfg_shift`` is 1 every chain shifts by one stage a cycle. Stage 0
takes ``cfg_wdata[chain]``, or the chain's own last stage when ``cfg_loop`` is
1. ``cfg_rdata[chain]`` is always the last stage. The chains are clocked
through one clock gate a site, which opens only while ``cfg_shift`` is 1 (or
``scan_en`` is 1), so the bits hold while the fabric runs. After a write of R
rows, row ``r`` (the ``r``-th shifted in, from 0) holds stage ``R - 1 - r``. A
rotation of exactly R cycles with ``cfg_loop`` high returns every bit to its
place and presents the rows on ``cfg_rdata`` in the order in which they were
written.

The configuration bits have no reset.

2.6 Array wiring and feedthroughs
---------------------------------

The tile's segment ports carry every wire that crosses its edges, numbered so
that a port and its partner on the opposite edge sit at the same position.
Each edge has two sites along it, ``m`` = 0 and 1, counted from the west on
north and south edges and from the south on east and west edges.

=================================  ========================================
Port bit                           Wire
=================================  ========================================
``<edge>_l1_out[8m + t]``          Length-one output ``t`` of the edge site
                                   ``m`` heading out of the edge
``<edge>_l1_in[8m + t]``           Length-one wire ``t`` heading into the
                                   tile across the edge at site ``m``
``<edge>_l4_out[32m + p]``         Length-four wire at position ``p``
                                   leaving across the edge at site ``m``
``<edge>_l4_in[32m + p]``          Length-four wire at position ``p``
                                   entering across the edge at site ``m``
=================================  ========================================

An output leaving east at position ``p`` enters the next tile's west edge at
the same ``p``, so ``east_*_out[x]`` joins the neighbour's ``west_*_in[x]``,
and likewise north to south. A length-four wire that passes through both
sites of a tile (positions 0 to 15 on entry, 16 to 31 on exit) is buffered
inside the tile. A length-four hop, from a switch-box register across the
whole next tile into a register of the tile beyond, is one cycle.

3. Spine
========

The spine holds the top's own logic along the south edge. It is bit-sliced:
stream bit ``i`` has its port, FIFO slice and edge register under site column
``i / 16`` of row 0.

==================  ==================  =====================================
Unit                Clock               Function
==================  ==================  =====================================
Input FIFO          ``noc_clk`` to      8 entries of 130 bits (data, last,
                    ``fabric_clk``      user) in flip-flops, Gray pointers,
                                        two-flop synchronizers, a write-side
                                        fill limit
Output FIFO         ``fabric_clk`` to   16 entries of 130 bits, as above
                    ``noc_clk``
Configuration       ``fabric_clk``      Header check, CRC-32, write, read and
controller                              start, drain, status beats,
                                        tile-valid flags, running state
Run control         ``fabric_clk``      Computes ``run`` and ``rst`` and
                                        delivers both to every fabric
                                        register in the same cycle
Edge registers      ``fabric_clk``      130 bits into row 0's south edge and
                                        130 bits out of it
Stream framing      ``noc_clk``         Input register at the port,
                                        discard of a cut configuration
                                        packet to ``tlast``, two-entry
                                        output buffer with hold and aborted
                                        close
Reset control       both                Synchronizers, requests held until
                                        both domains acknowledge
Boundary ties       none                Tie-low cells for unused edge inputs
==================  ==================  =====================================

3.1 Edge connections
--------------------

The input edge register drives the north-heading wires of row 0's south edge.
Stream bit ``i`` enters under site column ``u = i / 16`` (tile column
``u / 2``, site ``m = u % 2``), on ``south_l1_in[8m + t]`` for ``t = i % 16``
below 8 and on ``south_l4_in[32m + 24 + (t - 8)]`` otherwise, so every
stream bit ends at a row-0 site. The beat's valid and last flags enter under
site column 0 on ``south_l4_in`` positions 16 and 17.

The output edge register takes the south-heading wires of row 0's south edge.
Result bit ``i`` comes from site column ``u = i / 16``, from
``south_l1_out[8m + t]`` for ``t`` below 8 and from ``south_l4_out[32m + t -
8]`` otherwise (the length-four wires started by the row-0 site). The result's
valid and last flags come from site column 0, ``south_l4_out`` positions 8
and 9 (started by the row-1 site above).

Every other incoming segment pin at the array's edges is tied low, and every
other outgoing pin there is left open.

4. Pipeline and timing budgets
==============================

The fabric is timed with every segment register enabled. The bypass arc of
every switch-box output is disabled in every mode, the same way, so a bypassed
route is not timed and a configuration that uses bypasses must meet timing by
other means, for example by running the fabric slower. The routing has no
combinational loop (section 2.2), so no other arc is cut. The budgets below
apply at SS, 0.63 V, 100 C, with 5% OCV and 30 ps of setup uncertainty.

==============================================  ===========
Path                                            Budget (ps)
==============================================  ===========
Length-four hop: register to its tile's edge    200
Length-four hop: across the middle tile         250
Length-four hop: far tile's edge through the    350
multiplexer into the register
Length-four hop: skew, OCV and uncertainty      200
Cluster cycle 2: input register to output       700
register
Spine register to an upper-row tile's centre    300
pin over M7
==============================================  ===========

The tile's port budgets follow from the hop split. An output segment port is
driven 200 ps after the clock at the tile's registers, so its output delay is
800 ps. An input segment port arrives 450 ps after the clock (200 ps in the
first tile and 250 ps across the middle one), so 350 ps remain inside the
far tile before 200 ps of margin. The control and configuration ports arrive
from spine registers through the 300 ps M7 run.

4.1 Release 2.0 budgets
-----------------------

Release 2.0 runs ``fabric_clk`` at 0.908 ns. The length-four hop keeps its 200
ps of skew, OCV and uncertainty, so its three data parts give up the 92 ps
between them. Timed with its own constraints on the netlist and parasitics of
its sign-off run (``make g11-hop-parts``), the release 1.1 tile at 1.0 ns had
14.5 ps in hand in the register-to-edge part, 56.5 ps in the middle tile and
71.0 ps in the far tile, so the first split took the 92 ps from the middle and
far tiles (200, 210 and 298 ps). Release 2.0 swaps no configuration flop to a
faster threshold (section 4.2), and with RVT flops the register-to-edge part
missed its 200 ps by 10.4 ps in the first tile layout at 0.908 ns, while the
middle tile had 17.7 ps in hand and the far tile 38.3 ps (runs 8.2). The final
split moves 20 ps to the register-to-edge part, 15 ps of them from the far
tile.

==============================================  ===========  ===========
Path                                            1.x (ps)     2.0 (ps)
==============================================  ===========  ===========
Length-four hop: register to its tile's edge    200          220
Length-four hop: across the middle tile         250          205
Length-four hop: far tile's edge into the       350          283
register
Length-four hop: skew, OCV and uncertainty      200          200
Output delay of a started segment output        800          688
Output delay of a passing segment output        550          483
Input delay of a near segment input             200          220
Input delay of a far segment input              450          425
==============================================  ===========  ===========

The tile's control, configuration and scan ports keep their budgets (300 ps
in, 500 ps out), as the spine side of those paths had over 100 ps in hand at
1.0 ns. The fabric's ``fabric_clk`` scan ports give the outside half the
period in function mode, 454 ps, where 1.x gave it 500 ps of 1,000.

4.2 Release 2.0 threshold voltage
---------------------------------

Synthesis maps to RVT, LVT and SLVT cells. The layout then moves the
combinational cells of every path under a setup margin to their SLVT
flavour, which has the same outline and pins, before hold is repaired: in
the tile after placement and before the clock tree (margin 40 ps), in the
fabric once its trees stand, between the setup and hold steps of the
repair (margin 60 ps), since before the trees the slacks between the
spine's registers and the tiles are off by the tiles' own insertion. No
register is swapped. Each link of a configuration chain, and of every other
scan chain, is a short hold path, and swapped tile registers also sped up
the tile's outputs at FF enough to raise the fabric's hold cells from some
700 to 3,823. Repair
after the swaps sizes and buffers but changes no threshold, except that the
slew repair after global routing places SLVT buffers on the long nets between
the spine and the upper tiles. The routed design is not swapped. The SLVT
share stays under 25% of the cells at each level, and hold is reported at
FF after every swap step.

5. Clocks and reset
===================

===============  ===========  ===============  ============================
Clock            Period (ns)  Insertion (ps)   Reaches
===============  ===========  ===============  ============================
``fabric_clk``   1.000        600 at most      Tiles, spine fabric side
``noc_clk``      0.800        350 at most      Spine NoC side only
Both, shift      10.000       none             Every flip-flop
===============  ===========  ===============  ============================

Release 2.0 runs ``fabric_clk`` at 0.908 ns (1.101 GHz) with the same
insertion and skew limits; ``noc_clk`` and the shift clock do not change.

``fabric_clk`` enters at the south edge, runs up the central vertical channel
to the channel between the rows, and is spread along it to one driver per
column, which feeds the centre pins of that column's two tiles at equal
distance. The skew across all tiles and the spine is at most 100 ps: 30 ps
between tile pins, 40 ps inside a tile and 30 ps of margin. The insertion
delay of 600 ps splits into 330 ps to the tile pin, 230 ps inside the tile
and 40 ps of margin. The spine's fabric-side registers are balanced to the
arrival at the tiles' registers, not to the tile pins.

Every register is reset synchronously, since the kit's scan flip-flops have
no asynchronous reset. Each reset port feeds a reset synchronizer, and
``noc_rst_n`` also gates ``m_axis_tvalid`` through one AND cell, so the
offered beat is withdrawn while the port is low. The synchronized reset keeps
it low through the first edge after the port rises. The constraints disable
that cell's arc from the port: the receiver is reset by the same signal, so
the fall has no capturing edge, and the rise cannot pass the cell. The
tile's ``rst`` and ``run`` are registered in the spine and once more in the
tile, and the spine's edge registers use a copy delayed alike.

5.1 FIFO pointer crossings
--------------------------

Each FIFO passes its Gray write and read pointers through two-flop
synchronizers. A crossing's delay ``d`` counts from the clock pin of the
pointer register to the D pin of the first synchronizer flop, and its skew
``s`` is the clock arrival at the pointer register less the arrival at that
flop. The constraints bound every crossing at B = 300 ps
(``set_max_delay -ignore_clock_latency``), in release 1.2 only.

The input FIFO's write side counts a beat from its handshake until the read
pointer step that takes it has come back through the noc_clk synchronizer.
That round trip is a chain of register stages in both clocks (the input
register, the write pointer, two fabric_clk synchronizer stages, the read
register and read pointer, two noc_clk synchronizer stages and the
``s_axis_tready`` register) plus the two crossings. At full rate a new beat is
needed every fabric cycle, so the fill limit must cover the round trip in
fabric cycles. In the zero-delay RTL the stages fill the limit of 6 exactly
at the worst alignment of the two clocks: any crossing delay, or a
``noc_clk`` edge that coincides with a rising ``fabric_clk`` edge, cost
one beat in eight. Each step of the limit adds one fabric period to the
round trip that it covers, so with the limit of 7 the read side stays fed
while

    d_w + s_w + d_r + s_r + t_su < T_fabric = 1,000 ps

where ``w`` is the write pointer's crossing into ``fabric_clk``, ``r`` the
read pointer's crossing into ``noc_clk`` and ``t_su`` the setup time of the
first synchronizer flop (34 to 37 ps at SS). The table below splits that
period. The stream check sweeps each crossing from 0 to B plus the skew
allowance (450 ps) with the other at 450 ps, so it holds at 900 ps of the
two delays together, and the flat clock check requires both crossings and
each FIFO's two skews at SS and FF.

==============================================  ===========
Part of the fabric period                       Budget (ps)
==============================================  ===========
Write pointer crossing (d_w), at most B         300
Read pointer crossing (d_r), at most B          300
Skews of both pointer pairs (s_w + s_r)         300
Setup of the first synchronizer flop            40
Margin                                          60
Total                                           1,000
==============================================  ===========

The skews of a pair are large and of opposite sign, since ``noc_clk``
reaches its registers some 200 ps before ``fabric_clk`` reaches the spine's,
and they cancel in the sum. The output FIFO's pointers take the same bound
and allowance. Its write side counts free entries against 16, so its
round trip is far from its depth.

The worst latency from a handshake to row 0's first register comes once
beats queue in the FIFO, in a burst after an idle input or under a steady
full-rate input. A beat that finds the FIFO empty takes one ``noc_clk``
cycle in the input register (0.8 ns), the write pointer's crossing ``d_w``,
up to one fabric cycle to the first synchronizer edge, then one fabric
cycle each for the second synchronizer stage, the read register, the input
edge register and row 0's first register (5.8 ns + ``d_w``). Beats arrive
every 0.8 ns and are read every 1.0 ns, so each later beat of a burst waits
0.2 ns more, and the fill limit lets at most six beats queue ahead of one.
The worst latency is therefore

    0.8 + d_w + 5 x 1.0 + 6 x 0.2 = 7.0 ns + d_w

or 7.3 ns at d_w = B, under the bound of 8 fabric cycles. A skew on the
write pointer's crossing adds to ``d_w``. In the layout it is negative.

5.2 Release 2.0 pointer crossings
---------------------------------

Release 2.0 runs ``fabric_clk`` at 0.908 ns while ``noc_clk`` stays at
0.8 ns, so the round trip of section 5.1 can no longer be counted in fabric
periods. The input FIFO keeps its fill limit of 7. The write side takes beat
``j + 7`` only once the read pointer step of beat ``j`` has come back
through the ``noc_clk`` synchronizer, and the read side stays fed while beat
``j + 7`` can be read seven fabric cycles after beat ``j``.

The round trip from the read of beat ``j`` to the read of beat ``j + 7``
holds the read pointer's crossing, five ``noc_clk`` stages, the write
pointer's crossing up to the first ``fabric_clk`` synchronizer edge and two
``fabric_clk`` stages. At the worst alignment the read pointer step reaches
the first ``noc_clk`` flop just after an edge and waits a whole ``noc_clk``
period. The write pointer's crossing ends at a ``fabric_clk`` edge, as the
round trip does, so it costs no alignment of its own. The stages are listed
below at each clock's own period, with release 1.2 for comparison.

==================================================  ==========  =========  =========
Stage                                               Clock       1.2 (ps)   2.0 (ps)
==================================================  ==========  =========  =========
First synchronizer stage, at the worst alignment    noc_clk     800        800
Second synchronizer stage                           noc_clk     800        800
``s_axis_tready`` register                          noc_clk     800        800
Input register                                      noc_clk     800        800
Write pointer                                       noc_clk     800        800
Second synchronizer stage                           fabric_clk  1,000      908
Read register and read pointer                      fabric_clk  1,000      908
Stages together                                                 6,000      5,816
Seven fabric cycles                                             7,000      6,356
Left for both crossings                                         1,000      540
==================================================  ==========  =========  =========

The read side therefore stays fed while

    d_w + s_w + d_r + s_r + t_su < 5 (T_fabric - T_noc) = 540 ps

where ``t_su`` is now the setup time of both first synchronizer flops
together, since at the worst alignment each crossing must meet its own. The
same form gives the 1,000 ps of section 5.1 at 1.0 ns.

The allowance was confirmed on the RTL at 0.908 ns (``make
g11-crossing-sweep``, in the work tree). The stream check ran the
workload at 32 ``noc_clk`` phases 25 ps apart, with the sum of the two
crossing delays raised from 400 ps in 20 ps steps and in 2 ps steps from the
last sum that held, until a window of 1,000 fabric cycles on either stream
held fewer than 995 beats (``--plusarg +period_ns=0.908 --sum-sweep
400:700:20 --sum-refine 2 --sum-shares 50,100,0``). The results are listed
below.

================  =============  ==================  ============  =============================
Split of the sum  Last fed (ps)  First starved (ps)  Fewest beats  First starved run
================  =============  ==================  ============  =============================
Equal halves      542            544                 989           ``sum544_w272_r272_phase62``
All on write      538            540                 994           ``sum540_w540_r0_phase162``
All on read       538            540                 994           ``sum540_w0_r540_phase162``
================  =============  ==================  ============  =============================

The RTL has no setup time, so the sum starves the input at the allowance
itself, in the runs whose phase puts a pointer step exactly on a clock edge.
The budget below splits the allowance, and leaves 60 ps between the budgeted
sum and the first starved sum.

==============================================  ===========
Part of the allowance                           Budget (ps)
==============================================  ===========
Write pointer crossing and the first flop's     180
setup (d_w + t_su), at most B
Read pointer crossing and the first flop's      180
setup (d_r + t_su), at most B
Skews of both pointer pairs (s_w + s_r)         120
Margin                                          60
Total                                           540
==============================================  ===========

The release 2.0 constraints bound every crossing at B = 180 ps
(``set_max_delay -ignore_clock_latency``, which takes the endpoint's setup
from it), and the flat clock check requires each crossing's delay to the D pin
within 140 ps (B less the setup at SS) and each FIFO's two skews within 120 ps
together, at SS and FF. The release 1.2 layout had crossings of 113 ps and 126
ps and skews of 65 ps together. The stream check sweeps each crossing from 0
to 240 ps with the other at 240 ps, so it holds at 480 ps of the two delays
together, and adds walking phases, bursts and backpressure at 0, 180 and 240
ps. The output FIFO's pointers take the same bound. Its write side counts free
entries against 16, and 16 fabric cycles (14.5 ns) stay far above its round
trip.

The worst latency from a handshake to row 0's first register follows
section 5.1 with each stage at its own period. Beats arrive every 0.8 ns and
are read every 0.908 ns, so each later beat of a burst waits 0.108 ns more,
and the worst latency is

    0.8 + d_w + 5 x 0.908 + 6 x 0.108 = 5.99 ns + d_w

or 6.17 ns at d_w = B, within 7 fabric cycles and under the bound of 8
(7.26 ns). The sweep measured 6.53 ns at d_w = 540 ps, as the bound gives.

6. Floorplan
============

6.1 Tile
--------

The tile is square. Its size is set for a routed utilization of 52%, since
the tile is bound by wiring. The core side follows from the synthesized cell
area grown by a factor ``g`` for scan, the clock tree, hold buffers and
repair:

.. math::

   \text{side} = \sqrt{g \, A_\text{synth} / 0.52}

The plan's first ``g`` of 1.19 was used up by placement alone (scan 11.8%,
port buffers 2.3%, repair 3.6%, taps 1.1%). The first routed run, made with
1.25, ended at 50.9%, and ``g`` = 1.22 from it gives 52.2% routed on a core
of 83.97 um (2,934 um2 synthesized, 3,552 um2 routed).

Segment pins sit on their own edge, each output at the same position as its
partner input on the opposite edge. East and west pins are on M4 and north
and south pins on M5. The clock pin is an M6 pin at the tile centre, and the
control, configuration and scan pins form one row of M6 pins across the
centre, each stub two M7 tracks wide with a free M7 track beside it. The tile
routes M1 to M6, and keeps its own M6 wires at least 0.28 um above and below
the row, so that the fabric's vias onto the stubs have room. Its grid has M1
and M2 rails, narrow M5 straps and 0.416 um M6 straps, with the supply pins
on M6.

The fabric's M7 straps can reach the tile's M6 straps only where the centre
row leaves room, so the row is split into nine segments with eight gaps of
2.72 um, about 10 um apart, and the fabric drops a strap pair into every gap
and beyond both ends of the row. The tile's current then flows at most about 5
um along the M6 straps, which are wide because the sign-off command's drop
analysis feeds a tile at its centre: at 0.16 um they alone took 12.7 mV. The
M5 straps are 6.48 um apart, half the first pitch, because with the tile fed
only at the gaps the M1 and M2 rails near the tile's edges took most of the
drop (1.18% at 12.96 um, 0.54% at 6.48 um, against the tile's share of 1.0%).

6.2 Fabric
----------

The tiles sit in a 4 by 2 array, R0 orientation, with 8 um channels (at most
10 um). The spine lies below row 0, and both streams' ports sit on the south
edge, each bit under its own site column. A row of tie cells surrounds the
array. The fabric routes M1 to M7 in the spine and channels and only M7 over
the tiles, where M7 runs north to south. M8 and M9 carry power only.

6.3 Channel between the rows
----------------------------

The channel between the tile rows is 8.19 um high (y = 118.146 um to
126.336 um) and runs the core's whole width. It carries the 640 segment
wires between the rows north to south on M5, and every net of a row-1
tile's centre pins must pass it. Over the tiles the fabric has only M7,
which runs north to south, so each horizontal step of such a net is taken
in the spine or in the channel. The channel offers the tracks below along
its length, counted from the routed database (``make g21-channel-budget``).

======  ===========  ======  ================  ==========  ========================
Layer   Direction    Tracks  Under the supply  Free        After global routing's
                                                           layer adjustment
======  ===========  ======  ================  ==========  ========================
M2      along        212     23 (rails)        189         about 135
M4      along        170     0                 170         about 127
M6      along        128     16 (strap pair)   112         about 76
======  ===========  ======  ================  ==========  ========================

About 340 horizontal tracks are therefore left at any cut across the
channel. Release 2.0's repairs buffered the row-1 nets from some 1,500
cells in the channel, whose nets reached up to 200 um along it, so that up
to 446 nets ran past one cut and global routing overflowed there. Release
1.0 had 1,759 such cells, but never more than 274 nets past a cut.

From release 2.1 the flow places these buffers itself, after global
placement, and keeps the nets between them and the pins from the repairs.
A row-1 centre pin gets one buffer in the channel directly below the pin
and one at the top of the spine, and a row-0 input gets one at the top of
the spine below its pin (row-0 outputs already have theirs). The channel
then holds only these 1,076 buffers and the clock drivers, and no repair
cell. The wires between the spine and the channel cross row 0 on M7. Over
the row-0 centre pins, where each pin has two stub tracks and one free
track, release 2.0's routed fabric passed 155 such wires a tile and a
first 2.1 layout with all 270 of a tile's row-1 nets there left 253 router
faults. Half of each tile's row-1 nets, the middle half by pin position,
therefore cross over the pins, half a pin pitch (0.096 um) east of their
own pin. The westmost and eastmost quarters cross in the channels beside
the tile, which have no pins, and run at most about 17 um along the
channel. The buffers are BUFx4f in SLVT, since the readback from the row-1
tiles, half of which now runs down a side channel, missed setup by 2.3 ps
with RVT.

7. Power grid
=============

Bumps sit in a regular array at 50 um pitch over the fabric, VDD and VSS
alternating in a checkerboard. The bump map is generated from the outline and
is the only supply of the fabric's IR analysis. The static IR target is 3% of
each rail at 1.25 times the peak-workload power, which is 2.4% at the
workload's own power since static drop scales with current. It is shared as
1.0% inside the tile and 1.4% from the bumps to the tile pins.

The peak workload is the testbench's sustained run, configured with every
segment register enabled and every LUT an XOR that toggles every cycle.

Both grids are built of strap pairs, each pair holding one strap of each
rail. The tile's pairs start with VSS and the fabric's with VDD, and the
second strap lies one width and one spacing beyond the first. Positions
below are strap centres in each level's own coordinates.

7.1 Tile grid
-------------

The tile's core runs from 0.54 um to 83.43 um on both axes. Its straps are
listed below.

======  ==========  ==========  ============  ==========  ===========  =======
Layer   Direction   Width (um)  Pair (um)     Pitch (um)  First VSS    Pairs
======  ==========  ==========  ============  ==========  ===========  =======
M1, M2  horizontal  0.018       0.270         0.540       row edges    154
M5      vertical    0.120       0.192         6.480       x 6.249      12
M6      horizontal  0.416       0.512         12.960      y 9.329      6
======  ==========  ==========  ============  ==========  ===========  =======

"Pair" is the distance between the centres of a pair's two straps. The M1
and M2 rails follow the row edges, 0.27 um apart. The M6 pitch is 24 rail
pairs. The M5 pitch is half that (12 rail pairs) because with the tile fed
only from the fabric's M7 straps the rails near the tile's edges took most of
the drop (section 6.1). The M6 straps are the tile's supply pins.

Both offsets put the tile's centre ``c`` = 41.985 um midway between two
pairs. With the core margin ``m`` = 0.54 um, width ``w``, spacing ``s`` and
pitch ``p``, the first strap's centre lies at

.. math::

   m + \left( c - m - \tfrac{w + s}{2} - \tfrac{p}{2} \right) \,\mathrm{mod}\, p

which gives 0.54 + 5.709 = 6.249 um on M5 and 0.54 + 8.789 = 9.329 um on M6.
The centre pin row and the clock pin therefore lie 6.224 um from the nearest
M6 strap on either side, and no M6 strap runs through the row.

7.2 Fabric grid
---------------

The fabric's core runs from 1.026 um to 367.470 um in x and from 1.080 um to
213.300 um in y. Its straps are listed below.

======  ==========  ==========  =========  ==========  ===========  ============
Layer   Direction   Width (um)  Pair (um)  Pitch (um)  First VDD    Pairs
======  ==========  ==========  =========  ==========  ===========  ============
M1, M2  horizontal  0.018       0.270      0.540       row edges    in rows only
M5      vertical    0.120       0.192      5.400       x 3.726      74
M6      horizontal  0.416       0.512      5.400       y 3.372      8
M7      vertical    0.544       1.120      zones       x 5.737      40
M8      horizontal  1.600       3.120      6.250       y 5.670      34 VDD,
                                                                    33 VSS
M9      vertical    1.600       3.120      6.250       x 1.450      59
======  ==========  ==========  =========  ==========  ===========  ============

The layers are used as follows.

- M5 runs at its pitch, from half a pitch in from the core's west edge, in
  the spine and in the three windows where the channels between tile
  columns cross the channel between the rows. One more pair stands in each
  side ring (x = 1.933 um and 366.380 um) over the core's whole height. The
  pitch of 10 rail pairs came from a trial analysis of the spine alone,
  which dropped 1.8% with pairs every 10.8 um and 1.0% at 5.4 um.
- M6 never crosses a tile. Six pairs lie in the spine (VDD at y = 3.372 um to
  30.372 um), one in the channel between the rows (121.985 um) and one in
  the north ring (212.047 um), each over the core's whole width.
- M7 stands in 40 zones of one pair each, ten in each tile column, and runs
  from the spine (y = 3.164 um) to the north ring (212.720 um). Its zones are
  given in section 7.5.
- M8 and M9 form the mesh under the bumps (section 7.3), M9 being the
  block's supply pins. The grid generator starts every layer with a VDD
  strap, so M8 holds one VSS strap fewer than VDD (34 and 33), as the
  integration notes' mesh table gives them from the routed layout.

7.3 Bump mesh and feed points
-----------------------------

The mesh period is the bump pitch over eight, 50 / 8 = 6.25 um, so every
bump line meets the mesh at the same phase. Each rail's straps are centred
a quarter period (1.5625 um, rounded to 1.56 um on the 10 nm grid) from the
bump lines, VDD to the west and south and VSS to the east and north, which
leaves 3.12 um between the centres of a pair and 3.13 um between pairs.

A 16 um pad spans 8 um on either side of its centre. The M9 straps of a VDD
bump's own rail lie at -7.81 um, -1.56 um and +4.69 um from its centre (a VSS
bump's at the opposite offsets), so the pad touches three of them. A strap
lies wholly under the pad only within 8 - 0.8 = 7.2 um of the centre, which
holds for two of the three. The drop analysis feeds a square of one strap
width around each feed point, so the feed points lie on those two straps
only, one strap width apart along the pad's whole length:
(16 - 1.6) / 1.6 + 1 = 10 points a strap, 20 a bump and 280 a rail. Every
square lies inside its pad, and the squares at the ends meet its edges. The
third strap would reach 0.61 um past the pad's edge and is not fed.

7.4 Via stacks
--------------

Every crossing of two straps of one rail on adjacent levels of the grid is
joined. The via stacks are listed below, with their counts in the routed
layouts.

=======  ======================================  ==========  ===========
Layers   Cuts                                    Tile        Fabric
=======  ======================================  ==========  ===========
M1-M2    One row of cuts along each rail         308 rails   all rails
M2-M5    3 (V2), 2 (V3) and 2 (V4) in one stack  3,696       10,088
M5-M6    2 by 6                                  144         858
M6-M7    5 by 7 at 0.078 um pitch                none        1,600
M7-M8    21 by 7 at 0.078 um pitch               none        2,680
M8-M9    14 by 14 at 0.114 um pitch              none        3,953
=======  ======================================  ==========  ===========

The wider cut pitches above M6 keep the cuts to the spacing of the design
rules. Of the fabric's M6-M7 vias, 960 land on the tiles' M6 pins
(section 7.5) and 640 on the fabric's own M6 straps.

7.5 Fabric to tile
------------------

A tile placed at origin (``X``, ``Y``) has its VSS pins at
``Y`` + 9.329 + 12.96k um and its VDD pins at ``Y`` + 9.841 + 12.96k um, for
k = 0 to 5, with ``Y`` = 34.176 um in row 0 and 126.336 um in row 1. The
fabric's M7 reaches them only where the centre pin row leaves room: one pair
in each of the row's eight gaps and one beyond each end of the row. A pair
needs 2 x 0.544 + 0.576 = 1.664 um. A gap of 2.72 um (2.62 um where the
pins' own wires reach into it) leaves at least 1.72 um once M7 keeps 0.45 um
from the row's pins on both sides. The VDD straps of the ten
pairs lie 1.705, 11.328, 19.712, 28.480, 37.313, 45.746, 54.593, 63.394,
72.306 and 81.544 um from the tile's west edge, the same in every column, and
the VSS straps 1.12 um further east.

Each M7 strap crosses the six tile pins of its rail, so a tile is fed
through 60 vias of 35 cuts a rail. The widest space between two pairs is
9.62 um, so a tile's current flows at most 4.8 um along its M6 straps to the
nearest M7 strap.
