# ==========================================================================
# checks.mk: tool commands of the project's own sign-off checks
# ==========================================================================

# signoff/checks.mk includes this file and passes these commands to the
# scripts, which add their own Tcl script or file list.

CHECK_THREADS ?= 4

# ==========================================================================
# Timing
# ==========================================================================

# Flat timing of both levels: laypnr read and timed the 200,000 cells of
# one corner in 30 s, where OpenSTA's sta took five minutes to read the
# netlists and the eight copies of the tile's parasitics, and stopped in the
# hop search of the timing check (README.rst, 3). It runs the OpenSTA
# commands of scripts/flat_*.tcl unchanged.
CHECK_TIMER := laypnr -exit

# ==========================================================================
# Simulation
# ==========================================================================

# poppy is four-state by default, so flip-flops start unknown and a cut
# scan connection shows as an unknown.
CHECK_SIMULATOR := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

SCAN_SIMULATOR    := $(CHECK_SIMULATOR) --top scan_bench
RESET_X_SIMULATOR := $(CHECK_SIMULATOR) --top fabric_tb --top reset_x_monitor

# The bench on the final netlists of both levels. The netlists and cell
# models carry no time unit, so they get the bench's. {seed} seeds the
# random start of every register of the fabric. One run with --threads 1
# still kept one and a half cores busy, so half as many runs as
# CHECK_THREADS go at once.
FINAL_NETLIST_SIMULATOR    := poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps \
                              --top fabric_tb --top final_netlist_monitor
FINAL_NETLIST_RANDOM_START := --two-state-module fabric --two-state=random:{seed}
FINAL_NETLIST_JOBS         := $(shell expr $(CHECK_THREADS) / 2 \| 1)

# The same bench with the kit's timed cell models and one corner's SDF.
# {delays} is min or max, {sdf} the file and {violations} the report of every
# timing-check violation. -sdf_port_wires times the wires to the fabric's
# outputs, -neg_tchk has the kit's negative limits act, and -tchk_xgen has a
# violation make its register unknown.
TIMED_NETLIST_SIMULATOR := poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps \
                           --top fabric_tb --top final_netlist_monitor \
                           -sdf {delays}:fabric_tb.dut={sdf} -sdf_port_wires -neg_tchk -tchk_xgen \
                           -tchk_report {violations}

# Reads poppy's SDF and timing-check summaries and its violation report.
TIMED_NETLIST_MESSAGES := tools/timed_messages.py
