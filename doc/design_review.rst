.. ==========================================================================
.. design_review.rst: review findings against the plan, and their cover
.. ==========================================================================

=============================
Aizpute-eFPGA Design Review
=============================

1. Scope
========

The architecture plan was reviewed against the requirements before design
work began, by reviewers who had no part in it and worked concrete cases
through it. A second reading of the plan against the requirements added the
cases S1 to S6. Each finding below holds for the plan as first written. The
fix is in the specification (*Aizpute-eFPGA Specification* and
*Aizpute-eFPGA Interface*), and the last column names the bench run, fault
or flow run that covers it. A later change to the architecture gets the same
review.

2. Findings
===========

The findings are listed below in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write after a 32-beat data packet froze results 21 to 32 inside
       the fabric, and they later left through the new frame. Loading eight
       frames let the fabric run on a mix of old and new tiles.
     - Serious
     - Drain count in the header, freeze once the low ``run`` has reached
       every register, responses in packets of their own, writes clear the
       running state, and a start that needs every tile valid resets every
       fabric register (Interface, 3.3 and 3.4).
     - Bench runs ``config_between_data`` and ``operator_swap``; fault
       ``no_drain``
   * - R2
     - 3,120 bits a tile in 128 chains gave chains of 25 and 24 rows, so a
       25-row readback left 80 chains shifted by one.
     - Serious
     - Every chain is padded to R stages (Specification, 2.5).
     - Bench run ``config_readback``; fault ``short_chain``
   * - R3
     - With ``s_axis_tvalid`` held high the 8-entry input FIFO filled and
       beats reached row 0 on the ninth cycle.
     - Serious
     - Write-side fill limit that keeps at most two beats queued ahead
       (Interface, 4.2).
     - Bench run ``workload`` (latency and throughput together); fault
       ``no_fill_limit``
   * - R4
     - The layer table gave the top no horizontal routing layer, while
       M7 is vertical.
     - Serious as written
     - The fabric routes M1 to M7 in the spine and channels and only M7
       over the tiles (Specification, 6.2).
     - Fabric floorplan check; fabric global route
   * - R5
     - With ``m_axis_tready`` low, a frozen result with valid set was
       written into the output FIFO on every frozen cycle.
     - Serious
     - The output FIFO is written, and the input FIFO popped, only in a
       cycle in which the edge register behind it advances. Edge-register
       valid is reset (Interface, 4.1).
     - Bench run ``backpressure``; four-state simulation from reset;
       fault ``write_when_frozen``
   * - R6
     - A reset of one domain alone dropped an offered output beat and
       left a cut write to be parsed as headers.
     - Serious
     - Framing kept on the NoC side, offered beats held, cut output
       packets closed by an aborted beat, cut configuration packets
       discarded to ``s_axis_tlast`` (Interface, 6).
     - Bench runs ``fabric_reset`` and ``noc_reset``; fault
       ``no_input_discard``
   * - R7
     - The CRC did not cover the header, so a flipped address bit wrote
       one tile's frame into another.
     - Serious
     - Header CRC of its own, checked with the address, count and
       ``s_axis_tlast`` before anything acts, and a packet CRC over header
       and words (Interface, 3.2).
     - Bench run ``header_errors``; fault ``no_header_crc``
   * - R8
     - 200 + 250 + 400 ps of data left 150 ps for skew, OCV and
       uncertainty on the length-four hop.
     - Serious
     - Split of 200, 250 and 350 ps with 200 ps of margin, carried into
       the tile's port budgets (Specification, 4).
     - Tile placed timing at SS with OCV; flat timing across the levels
   * - R9
     - Balancing the spine to the tile pins put 230 ps of skew on every
       spine-to-tile path and about 1,500 hold buffers in the top.
     - Serious
     - Spine registers balanced to the tiles' register arrival, skew
       budget counts the spine (Specification, 5).
     - Skew script over every tile and spine register; flat hold at the
       fast corner
   * - R10
     - A tile sized at first synthesis reached 62% after scan, the clock
       tree and hold repair.
     - Serious
     - Tile sized for its routed utilization with 19% growth, corrected
       from the first routed run (Specification, 6.1).
     - Tile floorplan check; routed utilization of the first routed tile
   * - S1
     - ``noc_rst_n`` during a readback under backpressure abandoned the
       rotation and left a valid tile with its bits 16 rows out of place.
     - Serious
     - A rotation in progress is finished, its rows discarded, before the
       reset sequence ends (Interface, 6).
     - Bench run ``noc_reset`` (readback and data after the reset without
       reconfiguring)
   * - S2
     - A start sent to a running fabric reset every register while
       results were still inside, losing them.
     - Serious
     - The drain, the freeze and the close of an open output packet apply
       to start too (Interface, 3.3).
     - Bench run ``config_between_data``
   * - S3
     - A write with ``s_axis_tlast`` on beat 12 of 27 had shifted rows
       before the error was seen, and the tile stayed valid with a mixed
       frame.
     - Serious
     - ``s_axis_tlast`` checked on every beat while shifting, the valid
       flag cleared before the first shift and set only when count,
       ``s_axis_tlast`` and CRC pass (Interface, 3.2).
     - Bench run ``header_errors`` (truncated write, then a refused start)
   * - S4
     - After ``noc_rst_n`` alone the block and its reset sender could
       disagree on where a packet starts.
     - Serious
     - ``noc_rst_n`` resets the stream peers too, so the first beat after
       it starts a packet. Discard to ``s_axis_tlast`` applies after
       ``fabric_rst_n`` alone (Interface, 6).
     - Bench runs ``noc_reset`` and ``fabric_reset``
   * - S5
     - A read that closed an open output packet let the packet's tail
       leave later as a good packet.
     - Serious
     - After an aborted close, results are discarded up to and including
       the next one with the last flag, and counted (Interface, 3.4).
     - Bench run ``aborted_packet``
   * - S6
     - A one-cycle ``noc_rst_n`` could be missed by the fabric side, and
       ``s_axis_tready`` stayed high while the fabric side was in reset.
     - Serious
     - Requests held until both domains acknowledge, handshakes stopped
       first, ports released last, and a minimum pulse of two cycles of
       the port's own clock (Interface, 2.1 and 6).
     - Bench run ``reset_pulses``

3. Later changes
================

The changes below were made after the first review, C2 after the RTL
freeze on the failing check that it names, and were reviewed the same way.
L1 to L10 are the findings of a review of the signed-off layouts, their
checks and hand-off, each with the change and the run that covers it. L2,
L4 and L9 changed no design or check (one clean build, the size estimates
and the README) and are not listed. L11 and L12 come from a reading of
release 1.0's hand-off documents, E1 to E4 from a review of the plan for
release 1.1, the switch-pattern ECO, D1 to D4 from a review of the plan
for release 1.2, the input stream ECO, which ran a small model of the two
FIFOs with each pointer crossing delayed, and G1 to G5 from a review of the
plan for release 2.0, the 1.1 GHz speed grade, which ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A bypass behind the multiplexer let a half-shifted frame, or the
       random configuration at power-up, close combinational loops through
       turns. The cycle-based simulator stopped with a loop that did not
       settle on the first configuration load, and in silicon such a loop
       holds an arbitrary value.
     - Serious
     - The bypass carries the straight-on wire only, so every
       combinational route runs straight to the array's edge and no
       configuration can close a loop. Turns are always registered
       (Specification, 2.2). The bypass arc stays disabled in timing, since
       bypassed routes are not timed.
     - Every bench run (a configuration load in the cycle-based
       simulator); structure check of the final netlists (no loop)
   * - C2
     - In a four-state simulation of the synthesized netlists, the stream
       control outputs stayed unknown after reset (28 of 31 edges): the
       reset handshake's acknowledge had no reset, and its unknown start
       looped through the fabric side's state and back. Once that was
       mended, ``m_axis_tlast`` and ``m_axis_tuser`` were still unknown for
       two edges, loaded from the output FIFO's pointers while they were
       unknown during the sequence. The RTL passed, since an unknown
       condition takes the else branch there.
     - Moderate
     - Clearing and the acknowledge are held low while ``noc_rst_n`` is
       low, so the fabric side waits in STOP until the port rises; the
       output stage's flags load only while the handshakes run. The release
       still comes within 24 ``fabric_clk`` cycles (Interface, 6).
     - The project's four-state reset check on the RTL and both synthesized
       netlists (0 of 1,916 edges unknown); bench run ``reset_pulses``
   * - L1
     - No run put a configuration through the spine's final netlist into
       the tiles' final netlists and read it back: the top's gate runs
       simulate the tile as RTL, and the tile's runs the spine as RTL.
     - Moderate
     - An own check simulates the top's final netlist with the tile's in
       all eight places, both from one build, from unknown and random
       register contents, against an RTL run of each test.
     - ``make check-final-netlist`` (``runs/final_netlist.rst``), run by
       ``make signoff``
   * - L3
     - Three mutants survived with no test aimed at them: the bypass enable
       of two switch-box drivers in each level's draw, and the port term of
       the reset handshake's acknowledge.
     - Minor
     - A bench run routes a toggling signal through every switch-box output
       that can reach the results, registered and then bypassed, and checks
       the results cycle for cycle. The acknowledge term and two fabric
       bypass faults were shown to be invisible at the ports or within the
       interface's rules (``runs/mutants.rst``).
     - Bench run ``track_sweep`` (tile draw 30 of 30); sign-off ``mutants``
       check of both levels
   * - L5
     - On the outer strap of each pad's rail the drop analysis fed a square
       that reached 0.61 um past the 16 um pad, 126 of 378 a rail, so the
       drop read slightly low.
     - Minor
     - Only the two straps of a rail that lie wholly under a pad are fed,
       ten points a strap (Specification, 7.3).
     - Sign-off ``ir`` check with the new feed points (1.05% VDD, 0.85%
       VSS against 1.00% and 0.79% before)
   * - L6
     - The fabric was built with a copy of the tile's abstract that its own
       flow edited, so the abstract handed off was not the one the fabric
       used.
     - Minor
     - The tile's view stage opens the centre pin row on M6 itself, and the
       fabric and sign-off read that abstract unchanged.
     - Sign-off ``macros`` check of the fabric (no difference from the LEF
       of the layout); ``make handoff`` compares the two
   * - L7
     - The flat check reported the length-four setup hop but no hold path
       across a tile boundary, and the clocks at SS only.
     - Minor
     - The flat timing check reports the worst length-one hold hop between
       neighbouring tiles at both corners, and the flat clock check runs
       at FF as well, both on the sign-off runs' parasitics.
     - ``make check-flat-timing``, ``make check-clock``
   * - L8
     - No make target wrote the hand-off views together, SPEF was not built,
       and the committed constraints called procedures of the sign-off
       command.
     - Minor
     - ``make handoff`` writes every view of both levels with a manifest;
       the view stages write SPEF of each corner and resolved SDC of each
       mode; the fabric's LEF and Liberty are committed and compared.
     - Sign-off ``rebuilt`` check of the fabric; ``make handoff`` in
       ``make signoff``
   * - L10
     - No sign-off mode times ``scan_en``, so the time it must settle before
       a capture edge was not known.
     - Minor
     - The flat clock check lifts the case analysis on ``scan_en`` and times
       it to every scan flip-flop and clock gate at SS (Integration Notes,
       6.3).
     - ``make check-clock`` (``scan_en_settle_ps``)
   * - L11
     - The current of each bump in the integration notes came from a drop
       analysis made before the release run and from a script outside the
       repository.
     - Minor
     - A committed script sums each bump's feed-point currents from the
       current files of the fabric's sign-off run, checks them against the
       analysed power and writes the notes' tables (Integration Notes, 7.2).
     - ``make check-bump-current`` in ``make signoff``
   * - L12
     - The bump map's grid description listed an M8 VSS strap at
       y = 2.540 um that the grid generator does not build.
     - Minor
     - The bump map leaves that strap out, and the notes' mesh table is
       written from the routed DEF (Integration Notes, 7.1).
     - ``make check-bump-grid``, seen failing on the description that
       release 1.0 was built from
   * - E1
     - The stream's valid and last flags have one route each, through
       selects 1, 3 and 5. Moving those selects, or select 4, leaves the
       depth-6 or depth-8 test operators without a flag route.
     - Serious
     - Release 1.1 moves select 2 alone (Specification, 2.2). The test
       operators are routed again on the new pattern at their stated depths.
     - ``make eco-model`` (every operator routed at depth 6 or 8); every
       bench run on the patched RTL in the ECO sign-off
   * - E2
     - 384 of the 2,048 switch-box outputs are read by no switch box, so a
       reach property over every output cannot hold.
     - Serious
     - The property and its bound are stated over the 1,664 outputs that a
       switch box reads: every plane within 6 switch boxes.
     - ``make eco-reach``, which also requires the released pattern to fail
   * - E3
     - A release 1.0 image loaded into release 1.1 is accepted with a good
       status and runs wrong, and the frozen hardware cannot refuse it.
     - Serious
     - A release probe image puts input bit 24 on result bit 28 in release
       1.0 and on bit 31 in release 1.1 (Interface, 7).
     - Bench runs ``track_sweep`` and ``release_probe`` of both releases,
       and the final-netlist runs of both
   * - E4
     - An incremental reroute on the routed tile moves neighbouring nets and
       clock trunks, which can take the +4.9 ps hold margin below zero, and
       a metal-only change cannot repair hold.
     - Serious
     - Only the changed nets are routed, with every other net held as
       special wiring, and the ECO stage times hold at FF before sign-off.
     - ECO stage hold report (``build/tile_eco/eco/hold.txt``); sign-off of
       the ECO tile (``frozen``, ``slack``)
   * - D1
     - The testbench inferred the input latency from the ``m_axis``
       handshake less an assumed least output path. With the output
       crossing delayed it reports a cycle more than the true latency (8
       and 9 cycles where the model gives 7.11 and 7.44).
     - Serious
     - The latency is measured at row 0's first register by the
       testbench's monitor, and derived in nanoseconds as 7.0 ns plus the
       write pointer's crossing (Specification, 5.1; Interface, 4.2).
     - Release 1.2 testbench (``stream_latency_ns``), the ``latency`` and
       ``stream-phase`` own checks of release 1.2
   * - D2
     - With a fill limit of 7 the read side stays fed only while both
       crossings, the two pointer skews and a setup time fit one fabric
       period; an ideal-clock sweep at a bound of 450 ps passes and still
       starves with the skews added. The 32 phases are eight alignments.
     - Serious
     - B = 300 ps on every pointer crossing, the inequality and its budget
       in the specification (5.1), crossings swept apart up to 450 ps,
       walking-phase runs, and the pairs' skews reported and bounded.
     - ``stream-phase`` own check of release 1.2 (sweeps and walking
       phase); ``clock`` own check (pointer crossings and round-trip
       skews at SS and FF)
   * - D3
     - Under backpressure the NoC takes at most 625 beats in 1,000 cycles
       and queued beats wait far beyond 8 cycles, so rate and latency
       figures cannot hold there.
     - Serious
     - The rate and latency figures apply with both streams held ready.
       Backpressure runs check order, loss and repeats and the return to
       the full rate within the cycles that the interface states (4.2).
     - Backpressure runs of the ``stream-phase`` own check of release 1.2
   * - D4
     - Applied to the one patched copy and the shared constraints, the 1.2
       change would alter the 1.1 fabric's RTL and could change the DEF of
       releases 1.0 and 1.1.
     - Serious
     - The 1.2 patches apply to a second copy, the 300 ps bound is in a
       copy of the constraints that only release 1.2 reads, and the
       release 1.1 tile's and fabric's DEF checksums are recorded beside
       release 1.0's.
     - ``make check-released12`` in the release run (DEF checksums of
       releases 1.0 and 1.1)
   * - G1
     - The tile's port budgets are fixed times that add up to a 1.0 ns
       length-four hop. At 0.908 ns a register-to-edge path would keep 78
       ps where it had 170, and scaling the budgets by the period would cut
       the 200 ps margin for skew, OCV and uncertainty to 182 ps.
     - Serious
     - The hop is split again for 0.908 ns with the 200 ps margin kept: 220
       ps to the tile's edge, 205 ps across the middle tile and 283 ps in
       the far tile (Specification, 4.1), in copies of the tile's
       constraints and setup file that only release 2.0 reads.
     - Port budget items of the ``tile_g11`` sign-off; the flat timing
       check's length-four hop at 0.908 ns (release run)
   * - G2
     - The 1.2 allowance counts every stage of the pointers' round trip at
       the fabric period, but five of them stay at the 0.8 ns ``noc_clk``
       period, so at 0.908 ns the allowance shrinks by far more than 92 ps.
       A bound derived the old way would starve the input stream.
     - Serious
     - The allowance is derived stage by stage at each clock's period,
       5 x (0.908 - 0.8) ns = 540 ps, and the RTL at 0.908 ns first starved
       a window at a sum of 540 ps (544 ps in equal halves). Each crossing
       with its setup is bound at B = 180 ps and the pair skews at 120 ps,
       60 ps under that point (Specification, 5.2).
     - ``stream-phase`` at 0.908 ns, each crossing swept to 240 ps, and
       ``stream-limit6``, which must fail; the flat clock check's crossings
       (at most 140 ps to the D pin) and pair skews (release run)
   * - G3
     - A multicycle exception written from the configuration flops would
       also cover the readback register, which takes ``cfg_rdata`` every
       cycle during a read, and hide a real miss.
     - Serious
     - Release 2.0 adds no timing exception. The readback register, the
       ``cfg_rdata`` paths and the chains' shift paths stay single-cycle,
       and the readback row met 0.908 ns by threshold and buffering alone.
     - ``exceptions`` and ``slack`` of the ``fabric_g11`` sign-off; the
       readback runs of the final and timed netlists at 0.908 ns (release
       run)
   * - G4
     - The locked bench was release 1.0's, which reads the 1.0 cases and
       has no stream runs of release 1.2, and 0.909 ns is no whole
       picosecond half period at the bench's 1 ps precision.
     - Serious
     - The release 2.0 design files run the release 1.2 bench (``tb/`` with
       both bench patches) on the 1.1 cases, and name ``fabric_clk`` at
       0.908 ns first, so the bench runs at that period.
     - ``lock`` and ``bench`` of both 2.0 sign-off runs, and every own
       simulation at 0.908 ns (release run)
   * - G5
     - Threshold swaps on the routed design, as the 1.x final stage made
       them, would eat hold margins of about 5 ps, starting at
       configuration flops whose chain links are short hold paths.
     - Serious
     - Swaps come before hold repair (before the tree in the tile), on
       combinational cells only, with hold at FF reported after each step;
       repair and the routed design swap no threshold (Specification, 4.2).
     - Hold at FF of both 2.0 sign-off runs and flat; the own hold-area,
       SLVT and utilization checks (release run)
