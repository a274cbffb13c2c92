.. ==========================================================================
.. interface.rst: ports, packets and rules seen at the ports
.. ==========================================================================

============================
Aizpute-eFPGA Interface
============================

1. Overview
===========

The fabric is reached through two AXI4-Stream ports on ``noc_clk``. A beat on
the input with ``s_axis_tuser`` = 0 is data for the configured operator. A
packet with ``s_axis_tuser`` = 1 is a configuration packet, which writes a
frame, reads a frame back or starts the fabric. The output carries the
operator's results (``m_axis_tuser`` = 0) and response packets
(``m_axis_tuser`` = 1). Everything in this document can be observed at the
fabric's ports. The parameter values are those of the specification
(*Aizpute-eFPGA Specification*, section 1.1), with R = 33 rows a frame.

2. Ports
========

2.1 Fabric
----------

The fabric's ports are listed below. Stream ports are timed on ``noc_clk``
with 360 ps of input and output delay, counted from the mean clock arrival at
the port registers.

=====================  =====  =====  =====================================
Port                   Dir    Width  Function
=====================  =====  =====  =====================================
``fabric_clk``         in     1      Fabric clock, 1.0 GHz
``noc_clk``            in     1      NoC clock, 1.25 GHz, asynchronous
``fabric_rst_n``       in     1      Fabric-domain reset, active low
``noc_rst_n``          in     1      NoC-domain reset, active low
``s_axis_tdata``       in     128    Input beat
``s_axis_tvalid``      in     1      Input beat offered
``s_axis_tready``      out    1      Input beat accepted when both high
``s_axis_tlast``       in     1      Last beat of a packet
``s_axis_tuser``       in     1      1 on every beat of a configuration
                                     packet
``m_axis_tdata``       out    128    Output beat
``m_axis_tvalid``      out    1      Output beat offered
``m_axis_tready``      in     1      Output beat taken when both high
``m_axis_tlast``       out    1      Last beat of a packet
``m_axis_tuser``       out    1      1 on a response beat
``scan_en``            in     1      Scan shift enable, 0 in function
``scan_in``            in     16     Scan chain inputs
``scan_out``           out    16     Scan chain outputs
=====================  =====  =====  =====================================

The reset ports are asynchronous. Each must be held low for at least two
cycles of its own clock, while both clocks run.

2.2 Tile
--------

The tile's ports are listed below. ``<edge>`` is ``north``, ``east``,
``south`` or ``west``. The numbering of segment bits is given in the
specification, section 2.6.

==========================  =====  =====  ================================
Port                        Dir    Width  Function
==========================  =====  =====  ================================
``fabric_clk``              in     1      Clock
``rst``                     in     1      Synchronous reset of every
                                          fabric register, registered once
                                          in the tile
``run``                     in     1      Clock enable of every fabric
                                          register, registered once in the
                                          tile
``cfg_shift``               in     1      Shift the chains, registered once
``cfg_loop``                in     1      Rotate instead of load,
                                          registered once
``cfg_wdata``               in     128    Chain inputs, registered once
``cfg_rdata``               out    128    Chain outputs (last stages)
``<edge>_l1_in``            in     16     Length-one wires entering
``<edge>_l1_out``           out    16     Length-one wires leaving
``<edge>_l4_in``            in     64     Length-four wires entering
``<edge>_l4_out``           out    64     Length-four wires leaving
``scan_en``                 in     1      Scan shift enable
``scan_in``                 in     4      Scan chain inputs
``scan_out``                out    4      Scan chain outputs
==========================  =====  =====  ================================

Because ``run``, ``rst``, ``cfg_shift``, ``cfg_loop`` and ``cfg_wdata`` each
pass one register in the tile, a value presented at the pins in cycle ``t``
acts on the tile's fabric registers and chains in cycle ``t + 1``.

3. Configuration packets
========================

3.1 Format
----------

A configuration packet has ``s_axis_tuser`` = 1 on every beat and
``s_axis_tlast`` on its last beat only. A beat with ``s_axis_tuser`` = 1
after a data beat starts a configuration packet, whether or not that data
beat carried ``s_axis_tlast``. Beat 0 is the header, whose two
64-bit words are ``tdata[63:0]`` (word 0) and ``tdata[127:64]`` (word 1). A
write then has R data beats, and every packet ends with a CRC beat.

=========  ===========================  ====================================
Beat       Write                        Read and start
=========  ===========================  ====================================
0          Header                       Header
1 to R     Row ``r = beat - 1``         none
R + 1      CRC beat, ``tlast``          none
1          (as above)                   CRC beat, ``tlast``
=========  ===========================  ====================================

The header's fields are given below. A reserved field must be 0.

===========  ==========  ================================================
Word, bits   Field       Meaning
===========  ==========  ================================================
0, [3:0]     op          1 write, 2 read, 3 start
0, [7:4]     reserved
0, [11:8]    frame       Tile ``u_tile_r<frame / 4>_c<frame % 4>``, at
                         most 7
0, [15:12]   reserved
0, [31:16]   count       Words in the frame: 2R (66) for write and read,
                         0 for start
0, [47:32]   drain       Cycles to run on empty beats before the fabric
                         is frozen (write, read and start)
0, [63:48]   tag         Returned in the status beat
1, [31:0]    header CRC  CRC-32 of word 0
1, [63:32]   reserved
===========  ==========  ================================================

Data beat ``r`` carries row ``r`` of the frame. Bit ``c`` of ``tdata`` goes
into chain ``c`` of the addressed tile, so ``tdata[63:0]`` is frame word
``2r`` and ``tdata[127:64]`` is word ``2r + 1``. The CRC beat carries the
packet CRC in ``tdata[31:0]``, over the header's two words and then every
data word in order. Its other bits are ignored.

Every CRC is the CRC-32 of IEEE 802.3: reflected polynomial ``0xEDB88320``,
initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``, over each 64-bit word
as eight bytes, least significant byte first. Python's ``zlib.crc32`` over the
words in little-endian byte order gives the same value.

3.2 Checks
----------

The header is checked before the packet acts on anything, in the order below.
The first check that fails sets the status code, and the packet is discarded
up to and including its ``s_axis_tlast``.

#. The header CRC matches word 0 (code 1).
#. The reserved fields are 0 (code 2).
#. The operation is 1, 2 or 3 (code 3).
#. The frame address is at most 7 (code 4).
#. The count is 2R for write and read and 0 for start (code 5).
#. The header beat does not carry ``s_axis_tlast`` (code 6).

A write's words are shifted as they arrive, so its later checks are made
during shifting. The addressed tile's valid flag is cleared before the first
row is shifted. A beat with ``s_axis_tlast`` before the CRC beat ends the
packet and is not shifted (code 6). A CRC beat without ``s_axis_tlast`` makes
the packet over-long (code 7), whatever its CRC, and the rest is discarded up
to its ``s_axis_tlast``. A packet CRC that does not match gives code 8. The
valid flag is set again only when the count, ``s_axis_tlast`` and the CRC all
pass. A tile whose write failed therefore holds a partial frame and stays
invalid until a later write passes.

A read or a start acts only once its CRC beat has arrived with
``s_axis_tlast`` and a matching CRC, so a read or start that fails any check
changes nothing.

3.3 Operations
--------------

**Write** clears the running state, so the fabric stops, then shifts the R
rows into the addressed tile's chains, one row a cycle as the beats arrive.

**Read** rotates the addressed tile's chains for exactly R cycles with
``cfg_loop`` high and sends each row as a readback beat, pausing while the
output FIFO is full. The configuration returns to its place, and the running
state is unchanged.

**Start** is accepted only when all eight tile-valid flags are set. It then
resets every fabric register, the edge registers included, and sets the
running state. Otherwise it is refused (code 9) and changes nothing.

Before a write, a read or a start acts, and only while the fabric is running,
it runs on empty beats (valid low) for the header's drain count, counted in
cycles in which the fabric advances. The count is a lower bound: the fabric
also advances while the packet is checked and while the freeze takes effect, 5
cycles with the packet's beats back to back. The fabric is then frozen, and
the operation starts only once the low ``run`` has reached every register.
Data beats behind the configuration packet wait in the input FIFO.

3.4 Responses
-------------

Every configuration packet is answered by exactly one status beat, which
always ends a response packet (``m_axis_tuser`` = 1, ``m_axis_tlast`` = 1). A
read's response packet holds the R readback beats (``m_axis_tuser`` = 1,
``m_axis_tlast`` = 0), each row in ``tdata`` as it was written, and then the
status beat. Every other response packet is the status beat alone.

The status beat's fields are given below.

=============  ==============================================================
Bits           Field
=============  ==============================================================
[3:0]          op of the header as received
[7:4]          code (table below)
[11:8]         frame address as received
[15:12]        0
[31:16]        tag as received
[39:32]        Tile-valid flags after the packet, bit ``f`` for frame ``f``
[40]           Running state after the packet
[47:41]        0
[63:48]        Data beats dropped since the previous status beat, saturating
[95:64]        Read: CRC-32 of the R rows sent (2R words), else 0
[111:96]       Result beats discarded since the previous status beat,
               saturating
[127:112]      0
=============  ==============================================================

The status codes are listed below.

====  ==========================================================
Code  Meaning
====  ==========================================================
0     Done
1     Header CRC wrong
2     Reserved field not 0
3     Unknown operation
4     Frame address above 7
5     Word count wrong
6     ``s_axis_tlast`` early (truncated packet)
7     ``s_axis_tlast`` missing on the CRC beat (over-long packet)
8     Packet CRC wrong
9     Start refused: a tile is not valid
15    Aborted: closes a data packet cut short
====  ==========================================================

A response never interleaves with a data packet. Before a status beat or
readback is written, the fabric is frozen. If a data packet is open at that
point (a result without ``m_axis_tlast`` has been sent), it is first closed by
an aborted beat: ``m_axis_tuser`` = 1, ``m_axis_tlast`` = 1, code 15 and the
other fields 0. The fabric's later results are then discarded up to and
including the next one that carries the last flag, and counted in the next
status beat, so the tail of a cut packet is never delivered as a good packet.
An accepted start and either reset end this discard, since they reset every
fabric register and no tail is left. The aborted beat is not a status beat,
so the dropped and discarded counts run on to the next status beat.

A packet that fails its header check skips the drain, whose count it cannot
trust, but is still answered only once the fabric is frozen and an open data
packet is closed.

4. Data stream
==============

4.1 Normal operation
--------------------

While the fabric runs, each data beat at the head of the input FIFO enters
the input edge register (128 bits, valid 1, last = ``s_axis_tlast``) in the
cycle in which the fabric advances. In a cycle with no data beat at the head
the edge register takes an empty beat (valid 0, last 0 and every data bit
0), so the fabric keeps
draining. The mapping of stream bits to tracks is given in the
specification, section 3.1.

Each cycle in which the fabric advances, the output edge register takes the
result wires. A result with its valid flag set is written into the output
FIFO and leaves as a beat with ``m_axis_tuser`` = 0 and ``m_axis_tlast``
equal to its last flag. The input FIFO is popped only in a cycle in which the
input edge register advances. The output FIFO is written in the cycle after
the output edge register has taken a result, once for each result taken, so a
frozen result is never written twice.

The fabric advances (``run`` high) only while all of these hold: the running
state is set, no configuration operation has frozen it, and the output FIFO
has room for every result that can still arrive behind a low ``run``.

A data beat that reaches the head of the input FIFO while the running state
is clear is dropped and counted in the next status beat, so it never blocks a
configuration packet behind it.

4.2 Throughput and latency
--------------------------

Each stream sustains one beat per fabric cycle. With ``s_axis_tvalid`` and
``m_axis_tready`` held high, the fabric takes at least 995 input beats and
gives at least 995 output beats in every 1,000 fabric cycles, for every delay
that the constraints allow on the FIFO pointers' crossings (*Aizpute-eFPGA
Specification*, section 5.1). The input FIFO refuses a beat when its
write-side fill count (the input register and the written entries, less the
read pointer as last synchronized) has reached 7, the most that its eight
entries allow. While the read side is stopped the input side holds 8 beats (7
in releases 1.0 and 1.1): those that the fill count allows and one in the FIFO
read register. Releases 1.0 and 1.1 refuse at 6 and miss the input rate once
the pointers' crossing delays of the layout are added (*Aizpute-eFPGA
Integration Notes*, section 11).

A stream beat reaches the first register of row 0 at most 7.0 ns + ``d_w``
after its ``s_axis`` handshake, where ``d_w`` is the write pointer's
crossing into ``fabric_clk`` with its skew, bounded at 300 ps. The bound is
7.3 ns, under 8 fabric cycles. The worst case is a beat with six beats
queued ahead of it, as the specification derives, and it splits as
follows.

==================================================  ===========
Step                                                Time (ns)
==================================================  ===========
Input register at the port (one ``noc_clk`` cycle)  0.8
Write pointer's crossing, with its skew             ``d_w``
Wait for the first synchronizer edge, at most       1.0
Second synchronizer stage                           1.0
FIFO read register                                  1.0
Input edge register                                 1.0
Row 0's first register (switch box or cluster       1.0
input)
Six beats ahead, read 0.2 ns slower than taken      1.2
Total, at most                                      7.0 + ``d_w``
==================================================  ===========

In release 2.0, with ``fabric_clk`` at 0.908 ns, each ``fabric_clk`` step
above takes 0.908 ns and each beat of a burst waits 0.108 ns more, so the
bound is 0.8 + ``d_w`` + 5 x 0.908 + 6 x 0.108 = 5.99 ns + ``d_w``. With the
write crossing and its setup bounded at 180 ps that is 6.17 ns, within 7
fabric cycles (*Aizpute-eFPGA Specification*, section 5.2). The rate holds
as stated above.

The rate and latency figures hold with both streams ready. While
``m_axis_tready`` is low, the output FIFO fills, the fabric stops and the
input FIFO refuses beats, so beats wait as long as the NoC holds the
output back. No beat is lost, repeated or reordered. Both streams are back
at the full rate within 20 fabric cycles after ``m_axis_tready`` returns
high for good, that is, every 100-cycle window from then on holds at least
99 beats on each side.

Release 1.2 changes only the input FIFO's fill limit. Its tiles are those
of release 1.1, so release 1.1 configuration images run on it unchanged,
and the release probe gives bit 31 as on release 1.1 (section 7).

On the way out, a result leaves the output edge register into the output
FIFO and reaches ``m_axis`` after its write, the two-flop synchronizer and the
read register, within 6 ``noc_clk`` cycles plus one ``fabric_clk`` cycle.

4.3 Cycles that follow a clock crossing
---------------------------------------

Every path from one clock to the other passes a two-flop synchronizer (the
FIFOs' Gray pointers and the reset handshake), so the cycle in which the
other side sees a change depends on where the two clocks' edges fall, on
the clock trees' insertion and on the wire into the synchronizer. With
``fabric_clk`` at 0.908 ns against ``noc_clk`` at 0.8 ns the edges come as
close as 4 ps, and a step can be seen one cycle earlier or later than the
zero-delay RTL shows it. The table below gives what follows the crossings
and what does not.

==============================================  ======================================================
Follows the crossing, by one cycle of the       Fixed
receiving clock
==============================================  ======================================================
The ``fabric_clk`` cycle in which an input      The order, content and count of the input beats, and
beat or configuration beat leaves the input     of the configuration beats (282 for a whole image)
FIFO, and so the cycle of each result
The ``noc_clk`` cycle in which a result,        The order and content of every output beat: results,
status or readback beat appears on ``m_axis``   status words and readback rows, bit for bit
The cycle in which ``s_axis_tready`` falls      No beat is lost, repeated or reordered, at any phase
and rises as the input FIFO fills and drains,
and in which the fabric stops behind a low
``m_axis_tready``
The cycle in which each side leaves reset and   The reset sequence, the ports' release within 24
the ports open (section 6)                      ``fabric_clk`` cycles of the later reset port rising,
                                                and the pipeline depth from row 0 to the output edge
                                                register in ``fabric_clk`` cycles
The count in one 1,000-cycle window, by one     At least 995 beats in every 1,000 fabric cycles on each
beat                                            stream (section 4.2)
==============================================  ======================================================

The bounds of section 4.2 hold in every case: at least 995 beats in every
1,000 fabric cycles on each stream, a stream beat at row 0 within 7 fabric
cycles at 0.908 ns (8 at 1.0 ns), and the full rate back within 20 fabric
cycles after backpressure. A test bench that compares beats with a
zero-delay model should compare the order and content of the beats and
these bounds, not the cycle of each beat.

5. Ordering where requests meet
===============================

The outcome wherever two requests meet on one resource is given below.

======================================  =====================================
Case                                    Outcome
======================================  =====================================
Data and configuration in the input     Handled in arrival order. Data ahead
FIFO                                    of a configuration packet enters the
                                        fabric first. Data behind it waits,
                                        and is dropped on reaching the head
                                        if the running state is then clear
Results and responses on ``m_axis``     Never interleaved. When the drain
                                        count covers the operator's depth,
                                        every result of a beat ahead of the
                                        packet leaves ahead of its status
                                        beat. Results still in the fabric at
                                        the freeze follow the status beat if
                                        the fabric runs on, and are lost to a
                                        write or a start. An open data packet
                                        is closed by an aborted beat first
Readback under backpressure             The rotation pauses while the output
                                        FIFO is full, and no row is lost or
                                        repeated
A write during traffic                  The drain runs, then the fabric
                                        stops and stays stopped until a
                                        start. Later data beats are dropped
                                        and counted
A start during traffic                  The drain runs, then every fabric
                                        register is reset and the fabric
                                        runs on
Two configuration packets               Each completes, with its status
                                        beat, before the next is read
Both reset ports together               As ``fabric_rst_n`` alone, except
                                        that input framing restarts at once,
                                        the offered output beat is withdrawn
                                        and an open output packet is not
                                        closed
======================================  =====================================

6. Reset
========

A reset request is held from the moment either domain sees its port low until
both domains have acknowledged it and both ports are high again. The stream
handshakes stop first (``s_axis_tready`` low), then both FIFO sides and every
fabric register are reset, and the ports are released last, within 24
``fabric_clk`` cycles after the later reset port rises. No port accepts a
transfer while the logic behind it is in reset.

``s_axis_tready`` is low within 3 ``noc_clk`` cycles after ``noc_rst_n``
falls, and within 3 ``fabric_clk`` plus 3 ``noc_clk`` cycles after
``fabric_rst_n`` falls. Beats accepted before then and still in the FIFO are
emptied with it. ``m_axis_tvalid`` is low at every ``noc_clk`` edge at which
``noc_rst_n`` is low and at the first edge after it rises, so no beat from
before a ``noc_rst_n`` reaches the receiver.

The effect of each reset alone is given below.

==========================  ==============================  ==============================
Item                        ``fabric_rst_n`` alone          ``noc_rst_n`` alone
==========================  ==============================  ==============================
Both FIFOs                  Emptied                         Emptied
Fabric registers and edge   Reset (``rst`` overrides        Reset
registers                   ``run``)
Configuration bits          Kept, as they are               Kept. A read rotation in
                                                            progress is finished after
                                                            the ports are released, its
                                                            rows discarded, so every bit
                                                            returns to its place. Beats
                                                            wait in the input FIFO until
                                                            it is done
Tile-valid flags            Cleared                         Kept. A write cut after it
                                                            has cleared its tile's flag
                                                            leaves the tile invalid, and
                                                            one cut before then changes
                                                            nothing
Running state               Cleared                         Kept
Counters of the status      Cleared                         Cleared
beat
Input framing               The rest of a configuration     Cleared: the first beat after
                            packet that the reset cut is    the reset starts a packet
                            discarded up to its
                            ``s_axis_tlast`` and not
                            counted. Data beats enter the
                            FIFO and are dropped at its
                            head, since the running state
                            is clear, and counted in the
                            next status beat
Output beat already         Held until taken. No other      Withdrawn (AXI reset)
offered                     beat from before the reset
                            leaves
Output packet left open     Closed by an aborted beat       Not closed (the receiver is
                            once the held beat is taken     reset too)
==========================  ==============================  ==============================

The configuration bits have no reset. After ``fabric_rst_n`` the fabric must
be configured again. After ``noc_rst_n`` alone it runs on with its
configuration from the reset state of its registers.

7. Releases
===========

7.1 Configuration images
------------------------

Release 1.1 changes the source of one switch-box select, the right turn
(*Aizpute-eFPGA Specification*, section 2.2). The ports, the packets, their
checks, the status beats and the configuration bit map are the same in both
releases, and no field tells the releases apart. A configuration image is
therefore valid on the release that it was built for only.

A release 1.0 image written into a release 1.1 fabric passes every check of
section 3.2. Each write and the start are answered with code 0, all eight
tile-valid flags are set and the fabric runs. Every route of the image that
takes a right turn then reads another wire, so the results are wrong and no
status shows it. The same holds for a release 1.1 image in a release 1.0
fabric. Software must identify the release with the release probe below
before it loads an image.

Release 1.2 keeps the tiles of release 1.1 and changes only the input
FIFO's fill limit (section 4.2), so release 1.1 images run on it unchanged
and the probe gives the release 1.1 result. The probe cannot tell release
1.1 from release 1.2, and nothing that an image needs does either.

Release 2.0, the 1.1 GHz speed grade, keeps the release 1.1 switch pattern
and the release 1.2 FIFO, so release 1.1 and 1.2 images run on it unchanged
and the release probe gives bit 31.

7.2 Release probe
-----------------

The release probe is one image, the same for both releases, that routes
stream bit 24 through a right turn whose source differs between them. Bit 24
enters site (1, 0) heading north, runs up column 1, west along row 3, down
column 0 and east along row 0, and enters site (1, 0) again on length-one end
0 heading east. There, output 12 heading south reads that end through select
2 in release 1.0, and output 15 heading south does in release 1.1. The other
of the two reads an end that no route drives, which holds 0. The valid and
last flags take their single routes, which both releases share.

The switch-box outputs that the image sets are listed below, each with enable
1. Site ``(x, y)`` is site column ``x`` and row ``y`` of the array, written in
frame ``4(y / 2) + x / 2`` as site ``2(y % 2) + x % 2``.

============  =======  ======  ======  =====================================
Site          Heading  Output  Select  Route
============  =======  ======  ======  =====================================
(1, 0)        north    8       0       Stream bit 24
(1, 3)        west     0       4       Stream bit 24
(0, 3)        south    8       1       Stream bit 24
(0, 0)        east     0       4       Stream bit 24
(1, 0)        south    12      2       Result bit 28 (release 1.0)
(1, 0)        south    15      2       Result bit 31 (release 1.1)
(0, 0)        east     8       5       Valid
(2, 0)        north    8       3       Valid
(2, 1)        west     0       3       Valid
(1, 1)        west     0       0       Valid
(0, 1)        south    8       1       Valid
(0, 0)        east     9       5       Last
(2, 0)        north    9       3       Last
(2, 1)        west     1       3       Last
(1, 1)        west     1       0       Last
(0, 1)        south    9       1       Last
============  =======  ======  ======  =====================================

Every other switch-box output has select 15 (a constant 0) and enable 1.
Every cluster input has select 31, every crossbar select is 63, and every LUT
table and mode bit is 0, so every register off these routes holds 0.

The probe is run as follows, and its result is given in the table after the
steps.

#. Write the eight frames and send a start. Each packet is answered with
   code 0.
#. Send one data beat with all 128 bits of ``tdata`` set and
   ``s_axis_tlast`` = 1.
#. Take the result beat, which leaves the output edge register 6 fabric
   cycles after the beat entered the input edge register.

=====================  =====================  =====================
Item                   Release 1.0            Release 1.1
=====================  =====================  =====================
Result ``tdata``       bit 28 alone           bit 31 alone
                       (``0x1000_0000``)      (``0x8000_0000``)
Result ``tlast``       1                      1
=====================  =====================  =====================

Any other result means that the image was not loaded as written, or that the
fabric is of neither release.
