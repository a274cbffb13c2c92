.. ==========================================================================
.. tile_first_routes.rst: the tile's first routed runs
.. ==========================================================================

==========================
Tile: first routed runs
==========================

1. Outline from the first routed run
====================================

The first placement used the plan's 19% of growth before the clock tree
(scan 11.8%, port buffers 2.3%, repair 3.6%, taps 1.1%), so the first
routed run was made with a growth of 1.25. It routed cleanly but ended at
50.9% utilization, below the 52% target. The growth was set to 1.22 from
that run, which gave 52.1% routed.

=====================  ==============  ==============
Figure                 Growth 1.25     Growth 1.22
=====================  ==============  ==============
Core side (um)         84.0            83.0
Routed utilization     50.9%           52.1%
Setup WNS, SS (ps)     +6.7            +9.9
Hold WNS, FF (ps)      +5.5            +5.0
Hold buffers, area     2.06%           1.76%
Overflow, router DRC   0, 0            0, 0
=====================  ==============  ==============

2. Centre pin row and the tile's grid
=====================================

The fabric's M7 straps reach the tile's M6 straps only where the centre
pin row leaves room. With the row unbroken, the tile's current ran up to
26 um along the 0.16 um M6 straps, and fed only at the row's ends the drop
was estimated at 1.5%, above the tile's 1.0% share. The row now has eight
gaps of 2.72 um, about 10 um apart. Fed only in the gaps the drop was
still 1.18%, most of it on the M1 and M2 rails near the tile's edges, so
the M5 strap pitch was halved to 6.48 um.

The first attempt with gaps stopped in global routing: 12 centre pins sat
over M5 straps and had no access. The row was then split into nine
segments kept off the straps, and the floorplan check now fails any pin
over a strap.

=====================  ==============  ==============
Figure                 M5 at 12.96 um  M5 at 6.48 um
=====================  ==============  ==============
Static drop, VDD       1.18%           0.54%
Static drop, VSS       not run         0.57%
Routed utilization     52.1%           52.2%
Setup WNS, SS (ps)     +9.9            +5.6
=====================  ==============  ==============

The figures of the second column come from the sign-off command's ``ir``
check at the workload's 6.88 mW, fed only at the gaps and the row's ends.
The first column is from the flow's own drop analysis with the same feed
points.
