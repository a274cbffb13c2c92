.. ==========================================================================
.. integration.rst: notes for the accelerator's top-level owner
.. ==========================================================================

==================================
Aizpute-eFPGA Integration Notes
==================================

1. Hand-off
===========

The fabric is delivered as one hard block, built from this repository by
``make signoff``. The views below are written by the make targets named, from
committed files only.

================================  ==========================================
View                              Target and place
================================  ==========================================
Fabric GDS, tiles merged          ``make fabric-views``, in
                                  ``build/fabric/views/fabric.gds``
Fabric LEF, Liberty per corner,   ``make fabric-views``, in
netlist, SDC                      ``build/fabric/views/``
Tile abstract (LEF), Liberty per  ``make tile-views``, in
corner, GDS, netlist, SDC         ``build/tile/views/``
Parasitics (SPEF) of each level   The sign-off command's extraction, in
                                  ``build/signoff/<level>/parasitics/``
Bump map and grid description     ``make fabric-place``, in
                                  ``build/fabric/bumps/``; the feed points
                                  of the drop analysis in
                                  ``signoff/fabric_sources.toml``
IR report of each level           The sign-off command's ``ir`` folder, and
                                  the project's sum of both levels in
                                  ``build/checks/``
================================  ==========================================

2. Placement in the accelerator
===============================

The fabric's ports all sit on its south edge, facing the NoC bridge. Stream
bit ``i`` of both streams has its port under site column ``i / 16``, and
the clocks, resets, handshakes and scan ports sit at the middle of the edge.
The block routes signals on M1 to M7. M8 and M9 carry its power mesh, which
takes supply only from bumps at 50 um pitch over the block, VDD and VSS
alternating. The bump positions are those of the bump map. No signal of the
top level may cross the block on M1 to M8.

3. Clocks and resets
====================

``fabric_clk`` (1.0 GHz) and ``noc_clk`` (1.25 GHz) are asynchronous. The
insertion delay of ``noc_clk`` inside the block is at most 350 ps, so that
the accelerator's tree can be balanced to it at the NoC bridge, and the
stream ports are timed with 360 ps of input and output delay from the mean
clock arrival at the port registers. Each reset is active low and
asynchronous at its port, and must be held for at least two cycles of its
own clock while both clocks run. The effects of each reset alone are given in
*Aizpute-eFPGA Interface*, section 6.

4. Configuration
================

After power-up and after ``fabric_rst_n`` the fabric must be configured: one
write packet for each of the eight frames, then a start packet, 282 beats in
all. The packet formats and status codes are given in *Aizpute-eFPGA
Interface*, section 3. The configuration bits have no reset, so the host
must not start the fabric on a frame that it has not written; the start
packet refuses to run until every tile holds a frame whose CRC passed.

5. Test
=======

Scan shift runs at 10 ns on both clocks with ``scan_en`` high, through 16
chains from ``scan_in`` to ``scan_out``. Every flip-flop is a scan flop,
configuration bits included. In function mode ``scan_en`` must be held low.
