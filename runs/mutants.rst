.. ==========================================================================
.. mutants.rst: surviving mutants and the tests that caught them
.. ==========================================================================

========================
Mutants and better tests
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
codes past the live sources.

=====================  ===============  ===============
Draw                   Before           After
=====================  ===============  ===============
Fabric, all modules    15 of 30         28 of 30
Fabric, control        14 of 20         20 of 20
Tile, all modules      13 of 30         27 of 30
Tile, control          not recorded     20 of 20
=====================  ===============  ===============

The two fabric survivors left sit on bypass cells whose straight-on input
is tied low at the array's edge, so no port can see them. The three tile
survivors left are an enable stuck at 1 on two bypass cells of
``u_tile_r0_c0`` and one constant crossbar input; no short test was found
for them. The bench's eleven runs take 4.5 s together.
