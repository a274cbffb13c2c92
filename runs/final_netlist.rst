.. ==========================================================================
.. final_netlist.rst: the bench on both levels' final netlists
.. ==========================================================================

===================================
Final netlists of both levels
===================================

1. Set-up
=========

The check ``make check-final-netlist`` simulates the top's final netlist
with the tile's final netlist in each of its eight places, so that the
configuration passes through the spine's routed logic into the routed
chains of every tile and back. Both netlists are taken from one build
(``FINAL_FABRIC_NETLIST`` and ``FINAL_TILE_NETLIST``, by default the
``6_final.v`` of the two layout runs). The cell models are written from the
kit's Liberty files, as for the scan check. The testbench runs unchanged,
and a second top, ``tb/final_netlist_monitor.sv``, logs every configuration
beat taken at the input and every readback and status beat sent at the
output. It starts logging only once the testbench has seen the fabric leave
its first reset.

Every test of the testbench is run as listed below. The RTL run is made in
the same check and is the reference for every netlist run of its test.

===========================  =====================  ========================
Run                          Register start         Tests
===========================  =====================  ========================
RTL                          random, seed 1         all twelve
Netlist, four-state          unknown                all twelve
Netlist, random              random, seed 1         all twelve
Netlist, random              random, seeds 2 and 3  config_readback, workload
===========================  =====================  ========================

A netlist run passes only if all of the following hold:

* The simulator exits 0 within 900 s and reports nothing beyond notes.
* The testbench prints ``BENCH PASS`` once and no ``BENCH FAIL``.
* Every line of the log is understood, and every figure of the test is
  present (``cycles``, and the five workload figures for ``workload``).
  A ``fabric_reset`` run must also print the line of its write after a cut
  data packet, whose status fields count as a summary line and whose
  cycles to the answer as a figure.
* Its figures, summary lines and whole beat log equal those of the RTL run.

The first random run of ``config_readback`` is judged on its own as well.
The first nine configuration packets must be writes of frames 0 to 7 and a
start, all with status code 0, and the start must leave all eight valid
flags and the running state set. Their beat count must be 8(R + 2) + 2,
which is 282 for R = 33 (Aizpute-eFPGA specification, section 1.1). The
rows written must equal the identity case's frames, and each of the sixteen
reads that follow must return the 33 rows of its frame bit for bit, with a
status CRC that matches them (Aizpute-eFPGA interface, section 3.4).

2. Result on the current netlists
=================================

The check passed on the layouts' ``6_final.v`` of both levels, with two
simulations at a time, which kept about three cores busy. Two checks of the
same netlists took 3 min 48 s and 4 min 26 s for 37 runs, none of which
failed, and the slowest single run took 35 s and 57 s. No test was left
out. The figures of the first random ``config_readback`` run are given
below.

=================================  ==========
Figure                             Value
=================================  ==========
Configuration beats                282
Frames read back                   8
Readback rows                      528
Readback rows differing            0
Readback CRCs wrong                0
=================================  ==========

The workload's figures are compared with the RTL run's in the table below.

=================================  ==========  ==========
Figure                             Netlist     RTL
=================================  ==========  ==========
stream_in_permille                 1000        1000
stream_out_permille                1000        1000
config_beats                       282         282
stream_total_latency_cycles        16          16
stream_latency_cycles              7           7
=================================  ==========  ==========

The beat logs of all 26 netlist runs were identical to those of the RTL,
from unknown and from random register contents alike. These runs had eleven
tests. With the twelfth, ``track_sweep``, the check has 40 runs; in the
release run of commit ``06a6cdf`` all 40 passed with the same figures, the
whole check taking 5 min 15 s. Its first release attempt, from commit
``665af2a``, failed the three ``track_sweep`` runs only because the check
did not read that run's summary line (``runs/runs.rst``, section 4.5).

3. Seen failing
===============

A copy of the tile's netlist with the D input of one chain stage
(``u_site0.u_config_chains.stages[1000]``) tied to 0 failed 22 of its 37
runs. Every test that reads a frame back or checks results of the random
configurations failed, from every start, for example:

.. code-block:: text

   status fail
   runs 37
   runs_failed 22
   readback not_judged
   final-netlist: FAIL: netlist_random1_config_readback: BENCH FAIL read of
     frame 0 row 2: 2411473c77ae51e96530352812b4f9ac, expected
     2411473c77ae51e96530352852b4f9ac (472.137 ns)
   final-netlist: FAIL: netlist_unknown_random_configs: BENCH FAIL random
     configuration 0 result 4: last 0 data 80300020000202302000040001125100,
     expected last 0 data 80308020000202302000040001125100 (382.283 ns)

The five ``workload`` runs still passed, because the workload's
configuration does not depend on that bit. The workload alone therefore
cannot stand in for the readback.

With the netlists intact and one word of the identity frames changed in
the file that the check compares against, the runs passed and the check
failed on its own comparison. This run left out the nine other tests, and
the report named them:

.. code-block:: text

   status fail
   runs_left_out 27
   tests_left_out header_errors,config_between_data,operator_swap,backpressure,
     fabric_reset,noc_reset,aborted_packet,reset_pulses,random_configs
   written_rows_differing 1
   final-netlist: FAIL: netlist_random1_config_readback: 1 rows written
     differ from the frame file

The readback comparison itself was then given the log of a passing run with
bit 77 of one readback row flipped. It reported
``readback_rows_differing 1`` and ``readback_crc_wrong 1``, with the line
``readback frame 5 row 3: 165479a761984ceb..., written 165479a761986ceb...``.
A missing netlist ends the check with ``status error`` and its reason, and
a run held past ``--timeout`` is stopped and reported as timed out.

4. Limits
=========

The runs are functional, without delays or timing checks, so they show the
netlists' logic and connections but not their timing. The Liberty models
replace the kit's clock gate with a plain latch model. Scan is held off
throughout, as the scan check covers it. The random start of the
simulator is a trial mode of its own, which is why every netlist test is
also run four-state from unknown contents.
