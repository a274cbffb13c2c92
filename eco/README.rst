=====================================
Release 1.1 switch-pattern ECO
=====================================

Release 1.1 changes the source of select 2 (the right turn of an end) of
every switch-box multiplexer, so that turns alone join the four routing
planes of release 1.0. It is taken as an ECO on the signed-off 1.0 layout.
The released sources in ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay
as they are, and ``make`` still builds release 1.0 from them.

1. Patches
==========

``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco/`` and applies every patch of this folder to the copy, in the
order of their names, with ``patch -p1``. The ECO's synthesis, benches and
sign-off read that copy.

The patches are listed below.

==================  ==========================================================
Patch               Change
==================  ==========================================================
``model.patch``     The same select 2 in the reference model, a router that
                    negotiates congestion for the joined planes, and sweep
                    configurations that read every unused crossbar choice,
                    and six more that read crossbar choice 1 of LUT 1 at site
                    (4, 1) and connection-box choices 8 and 9 of input 13
                    at sites (4, 0) and (5, 0)
``rtl.patch``       Select 2 of output ``k`` reads end
                    ``4 ((k / 4 + 1) % 4) + (k + 1) % 4`` heading ``L``
``tb.patch``        The testbench reads the patched cases by default
``tests.patch``     The cases that the patched model writes, and its tests
==================  ==========================================================

``make eco-reach`` checks that every plane is reachable through switch boxes
alone from each of the 1,664 outputs that a switch box reads, on the patched
model, and that the released model fails that check. ``make eco-model``
adds the patched model's tests and compares the cases that it writes with
the patched ones.

2. Layout
=========

The tile's ECO (``make eco-tile``) starts from the released routed tile.
``scripts/eco_patch.py`` compares the syntheses of the released and the
patched RTL register by register and finds, for each multiplexer whose
inputs changed, the pin of the routed netlist that brings in the old source
and the net of the new one. It fails on any other difference and on a
count other than the 256 that the pattern predicts. The router then moves
those pins, removes the wires of the changed nets and routes only them,
with every other net held as special wiring. No cell is added, removed,
resized or moved. The flow's final report and GDS steps follow, and the
ECO stage times hold at FF on the rewired registers, and
``scripts/check_eco_wiring.py`` requires the wiring of every other net in
the final DEF, the clock nets' among them, to be the released one.

The fabric's ECO (``make eco-fabric``) keeps the released fabric's netlist,
placement and wiring. Its GDS has the ECO tile merged in, and its timing
views are written again with the ECO tile's.

``released.md5`` holds the checksums of the released tile's and fabric's
final DEF, as recorded at release 1.0. ``make check-released`` compares the
layouts that the ECO starts from with them.
