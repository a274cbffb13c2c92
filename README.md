# Aizpute-eFPGA

Aizpute-eFPGA is an embedded FPGA fabric of eight identical tiles with
pipelined routing, for custom pre- and post-processing beside an inference
accelerator's NoC. It takes data and configuration on one 128-bit
AXI4-Stream input and returns results, readback and status on one 128-bit
AXI4-Stream output, both on a 1.25 GHz NoC clock, and runs its fabric at
1.0 GHz, or at 1.1 GHz in the speed grade of releases 2.0 and 2.1. Each
tile is a 2 by 2 array of sites, each with a switch box of 64
registered single-driver tracks and a cluster of six fracturable 6-input
LUTs. The design is built in ASAP7 in two levels: `tile`, hardened once and
placed eight times, and the top `fabric` with its spine along the south edge.

![Routed fabric, release 2.2](doc/images/fabric_g22_routed.png)

The specification is in `doc/specification.rst`, the ports and every rule
seen at them in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, and the notes for the accelerator's top-level
owner in `doc/integration.rst`.

## Status

Release 2.2 is commit `ff0c096` (tag `v2.2`): release 2.1 laid out again
on mended sources, with the 2.0 tile as released (the same DEF checksum).
It mends two faults that every earlier release carries: after
`fabric_rst_n` a data packet left open by the host swallowed the next
configuration packet, which was never answered, and after a `noc_rst_n` of
the minimum two cycles `m_axis_tvalid` was still high at the first edge
after the port rose, so a receiver reset by the same signal took a beat
from before the reset. Only configuration packets are framed at the input
now, and `m_axis_tvalid` passes an AND cell with the raw port, whose arc
the constraints disable (Specification, 5; Interface, 6). The testbench's
`fabric_reset` and `noc_reset` runs test both; each new test fails on the
sources before the mend. The interface and specification also state
twelve rules that they had left open or stated wrongly.

One `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of commit `ff0c096`
from a fresh clone with an empty build folder, started at 18:16 UTC on
2026-12-22, passed in 58 min 45 s (make exit 0). It laid the 2.0 tile out again
and compared its DEF with the released checksum (OK), signed off the 2.0
tile and the 2.2 fabric under the release bars (SIGNOFF PASS, 28 and 31
checks), ran the sixteen own checks on release 2.2 at 0.908 ns and wrote
the 2.2 hand-off views. Every 2.2 figure below comes from that run
(`runs/runs.rst`, section 10.3) unless it names another. Global routing's
first routes end with 7 gcell edges one track over and none short of
tracks; after the repairs 4 edges stay one track over, all in the spine.
Detailed routing ends its rounds with 3 shorts on M7 over the row-0 pins,
which a step on the routed database reroutes to none. A first release run
of commit `473d444` failed two own checks on their own scripts, not on the
design: both did not know the bench's new line from the `fabric_reset`
run, and the timed-netlist check's crossing table rounded one clock wire
1 ps short of the simulator. Commits `d0585c3` and `ff0c096` mend the two
scripts (`runs/runs.rst`, 10.3). Commits after `ff0c096` change only
documents and comments.

Releases 1.0 to 2.1 are not laid out again: their sources carry both
faults. Their targets (`make signoff-20`, `make signoff-12`, `make
signoff-11`, and `make signoff` for release 2.1) and the stages that
patched the released layouts of releases 1.1 and 1.2 (`make eco-tile`,
`make eco-fabric`, `make eco12-fabric`, with their scripts in `flow/eco`
and `flow/eco12`) stay in the tree, outside the 2.2 build and CI, and
reproduce those releases at commit `ebbd8ee`. The 2.2 sources are still
made from `rtl/`, `tb/`, `model/` and `tests/` with the source patches of
`eco/` and `eco12/` (`make eco12-sources`). Every figure below that names
release 2.1 or earlier comes from those releases' runs.

Release 2.1 is commit `ebbd8ee` (tag `v2.1`). One `make signoff
SIGNOFF_FLAGS=--release` of it from a fresh clone with an empty build
folder, started at 22:46 UTC on 2026-12-21, passed in 56 min 47 s (make
exit 0). It rebuilt the layouts of releases 1.0 to 2.0 with their seven
recorded DEF checksums, signed off the 2.0 tile and the 2.1 fabric under
the release bars (SIGNOFF PASS, 28 and 31 checks), ran all sixteen own
checks on release 2.1 at 0.908 ns, the crossing sweep and the timed
netlists against the crossing reference among them, and wrote the 2.1
hand-off views. Every 2.1 figure below comes from that run
(`runs/runs.rst`, section 9.6).

Release 2.1 is the 1.1 GHz fabric of release 2.0 laid out again so that
its global routing no longer overflows in the channel between the tile
rows, with the 2.0 tile as released and no change of function, port,
clock, mode, budget, outline, target or RTL. In 2.0 the repairs buffered
the nets of the row-1 tiles from some 1,500 cells in that channel, up to
200 um from the pins that they served, and global routing ended its first
routes with 895 gcell edges short of tracks, 2,418 of its 2,894
overflowing gcells in that channel. Release 1.0 had as many cells in the
channel, but their nets spanned half as far along it
(`runs/runs.rst`, 9.1). From 2.1 the flow places a buffer under every
tile centre pin itself and keeps those nets from the repairs, so the
channel holds only these buffers and the clock drivers (Specification,
6.3). Global routing's first routes end with 11 gcell edges one track over
the adjusted capacity and none short of tracks, all in the spine, and
detailed routing with no marker; the 2.0 trial that broke, seven more SLVT
slew drivers after global routing, routes with no marker on the 2.1 flow
(`make g21-probe`). After the repairs, 14 edges in the spine stay one
track over, an open item. The timed-netlist check now compares each run
with an RTL run that has the layout's crossing timing at the same corner
(`runs/runs.rst`, 9.5), and passes on both 2.0 and 2.1; the interface
states which beats' cycles follow a clock crossing (Interface, 4.3).

Release 2.0 is commit `35c9fcc` (tag `v2.0`), the 1.1 GHz speed grade:
`fabric_clk` at 0.908 ns at SS, 0.63 V, 100 C, with the function, ports,
configuration images, interfaces, outline and pins of release 1.2. Both
levels were laid out again from the release 1.2 sources with 2.0 copies of
the constraints and settings (`flow/g11`). The tile's hop budgets were
split again with the 200 ps margin kept (Specification, 4.1). The cells of
critical data paths go to SLVT before hold repair, never registers, and
nothing is swapped on the routed design (4.2). The pointer crossings are
bounded for the round trip counted at each clock's own period, 540 ps for
both crossings, their setups and skews, which the RTL confirmed by
starving at that sum (5.2). A last repair stage on the routed fabric sizes
the drivers of long nets, delays scan outputs for flat hold, makes the
stream outputs settle within 385 ps of the clock edge and sizes cells
whose FF delay was negative; 2.1 keeps it.

Release 1.2 keeps the input stream at its rate once the layout's crossing
delays are in. Releases 1.0 and 1.1 refused an input beat at a fill count of
6, which covered the FIFO pointers' round trip between the clocks only in
the zero-delay RTL, and sustained 875 input beats in 1,000 fabric cycles at
SS. Release 1.2 raises the limit to 7 and bounds every pointer crossing at
300 ps, and the specification derives the budget that this leaves (5.1).
It was taken as a functional ECO on the signed-off release 1.1 fabric: a
script derives the change from the patched RTL's synthesis (one register's
next state, 9 cells added and 4 removed), the ECO stage places the new
cells on filler sites beside the old ones and routes only the 24 nets
whose pins changed, and every other cell and net keeps its place and
wiring. The picture below shows the patched part of the spine with only
the changed nets' wiring drawn. The tile is
that of release 1.1, so its configuration images run unchanged. The
patches are in `eco12/`, and releases 1.0 and 1.1 still build from their
own sources (`make signoff-11`).

![Release 1.2 patch](doc/images/fabric_eco12_patch.png)

Releases 1.0 and 1.1 keep the stream fault. Their sign-off passes at every
level, but the own checks `stream-phase` and `timed-netlist` fail on both
(`signoff/pending`, Integration Notes, 11).

Release 1.1 is commit `5e9851f` (tag `v1.1`), and release 1.0 is commit
`06a6cdf` (tag `v1.0`). The RTL is frozen at `LUTS_PER_CLUSTER` = 6; one
change was made after the freeze, C2 in the review table, release 1.1
changes only the switch-box pattern, release 1.2 only the input FIFO's
fill limit, and release 2.2 only the input framing and the output valid.

| Part | State |
|---|---|
| Specification, interface, review table (R1 to R10, S1 to S6, C1, C2, L1 to L12, E1 to E4, D1 to D4, G1 to G5) | Closed; 2.1 adds the channel's budget (Specification, 6.3) and the cycles that follow a clock crossing (Interface, 4.3); 2.2 the reset rules at the ports (Specification, 5; Interface, 3 to 6) |
| Reference model and generated cases | Closed; releases 1.2 to 2.2 change neither; reach check passes on 1.1 and fails on 1.0 |
| RTL of both levels | Frozen; C2 after the freeze; releases 1.1 and 1.2 as patches, each on its own copy; releases 2.0 and 2.1 are the 1.2 RTL unchanged; release 2.2 mends the input framing and the output valid in `rtl/` itself |
| Testbench, 12 runs, the release probe among them | 2.2: all pass at 0.908 ns on the RTL, on the fabric's gate runs and on the final netlists of both levels together (*own*); with SDF delays all 22 timed runs log the same beats and figures as the RTL with the layout's crossing timing at their corner, and 18 the same as the zero-delay RTL (*own*) |
| Stream check, 2.2 (*own*) | 870 runs pass at 0.908 ns: each pointer's delay swept from 0 to 240 ps in 20 ps steps with the other at 240 ps at 32 phases, walking phases (797 and 803 ps), bursts and backpressure; worst 999 beats a window, latency 6.23 ns (7 cycles), return to the full rate in 11 cycles; on a copy with the limit of 6 all 870 runs fail (856 at worst). Crossing sweep on the RTL: first starved sums 544, 540 and 540 ps, no less than the 540 ps allowance |
| Mutants | 2.2: fabric 28 of 30 and 19 of 20 (the same three survivors as 1.1 to 2.1), tile (2.0's) 30 of 30 and 20 of 20 |
| Coverage | 2.2: 100% of lines (403 of 403), 218 of 219 branches; in CI |
| Tile sign-off (`tile_g11`, the 2.0 tile) | **SIGNOFF PASS** under the release bars, `lock` and `record` among 28 checks |
| Fabric sign-off, 2.2 (`fabric_g22`) | **SIGNOFF PASS** under the release bars, `equiv`, `rtl`, `rebuilt`, `levels`, `lock` and `record` among 31 checks |
| Global routing, 2.2 | First routes: 7 gcell edges one track over the adjusted capacity, none short of tracks. After the repairs: 4 edges one track over in the spine (open, `signoff/pending`). Detailed routing: 3 shorts on M7 over the row-0 pins, rerouted to no marker on the routed database |
| Project's own checks, 2.2 | All sixteen pass: hold area, SLVT, utilization and channels, IR sum, flat clock with the pointer crossings and skews, flat timing, scan shift, four-state reset, stream check, latency, stream check on the limit-6 copy (which must fail), final netlists, timed netlists, bump currents, bump grid, crossing sweep |
| Hand-off views | `make handoff22`: GDS, LEF, Liberty and SPEF of each corner, netlist, func and shift SDC of the 2.0 tile and the 2.2 fabric, with a manifest (22 views) |
| Releases 1.0 to 2.1 | At commit `ebbd8ee`: release 2.1 signed off by `make signoff` (SIGNOFF PASS under the release bars, 31 checks, its global routing's 14 edges open), release 2.0 by `make signoff-20`, release 1.2 by `make signoff-12`, releases 1.0 and 1.1 by `make signoff-11`, their layouts rebuilt with their recorded DEF checksums; the own checks `stream-phase` and `timed-netlist` fail on 1.0 and 1.1 (`signoff/pending`); hand-off views by `make handoff21`, `make handoff20`, `make handoff12` and `make handoff` |

`signoff/pending` lists the two checks that fail on releases 1.0 and 1.1,
and one item of each of releases 2.1 and 2.2: after the repairs, global
routing leaves gcell edges one track over the adjusted capacity (14 in
2.1, 4 in 2.2), all in the spine beside the grid's via stacks, none short
of tracks, and detailed routing ends with no marker. Three layouts of the
fix and a full reroute after the repairs did not reach zero in 2.1
(`runs/runs.rst`, 9.2). Nothing is pending for releases 1.2 and 2.0.
Known weaknesses that no check fails:

- The flow places 2,700 SLVT buffers under the tiles' centre pins. The
  fabric's SLVT share is 15.8% (2.0: 8.9%, limit 25%), and the IR sum is
  2.26% on VDD (2.0: 2.04%, limit 3%), its worst point in the channel
  between the rows, whose rails are fed only from its ends and the three
  windows.
- 33 of the 1,076 channel buffers, those of the westmost and eastmost
  pins, were legalized into the side rings beside the channel's ends, a
  few um from the channel (counted from the release run's DEF).
- Detailed routing of the 2.2 layout ends its rounds with 3 shorts on M7
  over the row-0 pins, where row-1 nets cross one free track apiece; a
  step on the routed database takes the wires off the nets of every
  marker and routes them again, here to none.
- The bench's scoreboard still models the input framing before the mend
  for beats of a cut data packet that are queued when `fabric_rst_n`
  falls; no test makes that case.
- The crossing reference of the timed-netlist check models only the
  synchronizers. In 21 of its 22 runs a synchronizer's input changes at
  the same picosecond as its sample, and both the netlist and the model
  take the new value, by the simulator's event order. The model matches
  the netlist only while each of its delays is rounded as the simulator
  rounds the SDF's printed value (4.500 ps was seen to take 5 ps); one
  clock path 1 ps off showed this in 2.2 (`runs/runs.rst`, 10.3). The
  parasitics of SS and FF are the same file, since the kit's extraction
  has one model.
- Hold margins at FF are thin: +6.2 ps in the tile, +5.5 ps in the fabric
  and +5.2 ps flat across both levels in release 2.2 (releases 1.0 and
  1.1: +4.9 ps in the tile and flat). The tile swaps no register to SLVT,
  so its register-to-edge hop part needs 220 ps of the 708 ps of data
  budget.
- The flow times the fabric_clk scan inputs into the tiles from the clock
  edge, since sign-off's function mode times none of them; the fabric's
  last repair stage delays outputs for the flat port hold of the scan
  outputs (7 in 2.2, by its log; nine in 2.0, eleven in 2.1), whose
  reference clock arrival differs from the fabric's own at FF.
- The locked bench samples the stream outputs at the falling `noc_clk`
  edge, 400 ps after the rising one, while their 360 ps budget lets them
  settle until 533 ps. The first 2.0 layout met every constraint but two
  outputs settled at 426 ps and the bench with SDF delays read them wrong;
  the last repair stage now holds the stream outputs to 385 ps, which no
  constraint of the interface asks for (`runs/runs.rst`, 8.5).
- The 2.0 allowance was measured on the RTL without setup times; the
  budget keeps 60 ps below the first starved sum of 540 ps, and the
  layout's crossings are held by the constraints (180 ps with setup) and
  the flat clock check (140 ps to the D pin, 120 ps of pair skew).
- The row-0 latency monitor samples the tiles' ports at the falling
  `fabric_clk` edge and was run on the RTL only, not with SDF delays.
- Surviving mutants of the fabric's draw: two bypass-cell faults whose
  straight-on input is tied low at the array's edge (equivalent, but not
  proved so by the sign-off command on the whole fabric), and the port term
  of the reset handshake's acknowledge, which only moves the release of the
  ports after a second reset within the first one's clearing, by up to
  10.4 ns and within the interface's 24 cycles (`runs/mutants.rst`).
  Releases 1.1 to 2.2 have the same three. Two more that its first draw
  left, which release 1.0 had caught only by chance, are caught by six
  sweep configurations aimed at them; a sweep of every connection-box and
  crossbar choice was not written.
- The fabric's row-0 centre pin row is the hard place of its routing. The
  clean rebuilds route it with no hand tuning, but a change of netlist or
  repair may need the scheme tuned again, as the 3 M7 shorts of 2.2 show.
- Nothing in the hardware refuses an image of the other release; the host
  must run the release probe first (Integration Notes, 10.1).
- The flat checks run in the router's timer. Run once in OpenSTA on the
  release 1.0 run's files, the same scripts gave equal or kinder figures
  (flat setup +39.0 ps against +30.4 ps, hold +4.9 ps in both, clock
  figures within 0.1 ps), but OpenSTA crashed in the hop search, so its hop
  figures come from reports between the same registers (`runs/runs.rst`,
  6.1).
- The bench with SDF delays runs the random and sweep configurations at FF
  alone, since their bypassed routes are not timed and miss SS by up to
  229 ps. Its SDF holds the timer's delays without the 5% derate, and it
  compares neither the cycle counts, nor the release 1.2 bench's latency
  estimate from the output's timing, nor the cycles to the answer of the
  write after a cut data packet, with the RTL's, since all follow the
  crossings' delay.
- `make check-timed-netlist-moved`, which must fail, runs on release
  2.0's folders and was last run before the crossing table's rounding was
  mended (`runs/runs.rst`, 9.5 and 10.3); it was not run on 2.2.

Of releases 1.0 to 1.2 alone:

- The netlist patch of release 1.2 compares the two syntheses by random
  simulation over 4,096 patterns, and checks the patched netlist against
  the patched synthesis on 4,096 fresh ones. The proofs are the sign-off
  command's `equiv` (patched layout against patched synthesis) and `rtl`.
- The sign-off command's `frozen` check counts no filler and refuses an
  exception that matches no change, so only the four removed cells are
  listed there. The 7 fillers removed and 27 added are listed by the ECO
  stage (`build/fabric_eco12/eco/placement.txt`).
- The specification counts the round trip's register stages and takes the
  limit of 6 as just covering them from the zero-delay RTL's runs. The
  budget of release 1.2 was swept up to 450 ps on each crossing together
  (900 ps), not up to the edge of the 1,000 ps period.
- The flow's own constraints of the release 1.2 fabric (its final report's)
  are the release 1.1 fabric's resolved constraints with the pointer
  section of the release 1.2 copy added, since the clock trees and port
  budgets are unchanged; sign-off and the hand-off read the copy itself.
- The release 1.1 fabric's DEF is the released one with a first comment
  line that names release 1.1, since the sign-off command refuses a frozen
  check whose start has the same content as the layout (`runs/runs.rst`,
  5.3).

## Exit criteria

The requirements' three exit criteria, each with the run that shows it, for
release 2.2 (releases 2.0 and 2.1 passed all three in their own release
runs, `runs/runs.rst` 8.6 and 9.6):

| Criterion | Run | Result |
|---|---|---|
| Both levels signed off from one clean build, IR target met from the real bump array at 1.25 times peak-workload power | Release run, sign-off of both levels and the IR sum (*own*) | SIGNOFF PASS for both levels at 0.908 ns; drop summed at 1.25 x the workload at 0.908 ns: 2.26% VDD and 1.97% VSS against 3%, fed only at the 28 bumps |
| Configuration load, readback and peak workload pass on the final netlist | Release run, `make check-final-netlist` and `make check-timed-netlist` at 0.908 ns (*own*) | Spine and eight tiles as final netlists: 282-beat load, all 8 frames read back bit for bit, workload at 1,000 beats a window, the probe on the release 1.1 result bit; 40 runs pass. With SDF delays all 22 timed runs equal the RTL with the layout's crossing timing beat for beat, with no timing-check violation |
| Handed over: tile abstract and GDS, fabric GDS, bump map and grid description, IR report | Release run, `make handoff22` | 22 views with a manifest in `build/handoff_g22`; bump map, grid and IR report in `doc/integration.rst` (13 to 15) and the specification's section 7 |

## Targets and results

The table below gives each target of the requirements against the measured
figure of release 2.2, with release 2.1's beside it in brackets, from the
release runs of each (`runs/runs.rst`, sections 10.3 and 9.6). The clock
target of both is the speed grade's 0.908 ns. The tile of both is 2.0's.
Figures are from the sign-off command's whole run of each level unless
marked *own* (the project's own checks, which read both levels flat).

| Target | Limit | Tile (2.0's) | Fabric, 2.2 (2.1) |
|---|---|---|---|
| Fabric clock | 1.101 GHz (0.908 ns) at SS, 0.63 V, 100 C | setup +21.6 ps, hold +6.2 ps | setup +31.5 ps, hold +5.5 ps over both clocks (+34.8, +7.5); flat: setup +23.7 ps, hold +5.2 ps (+23.7, +6.3) (*own*) |
| NoC clock | 1.25 GHz | none | met in the same run (its slack items cover both clocks) |
| Length-four hop, setup | one cycle | hop split 220, 205 and 283 ps with 200 ps of margin | +258.5 ps at SS, flat (+258.8) (*own*) |
| Length-one hop between tiles, hold | no miss | none | +91.4 ps at FF, flat (+86.9) (*own*) |
| Stream throughput, in and out | at least 995 a 1,000 cycles | 1000, 1000 (bench at 0.908 ns) | same bench; at least 999 in every window with each pointer crossing delayed by up to 240 ps, at every phase (*own*); 1000 on the final netlists (*own*) |
| Whole configuration | at most 400 beats | 282 (bench) | same bench; 282 on the final netlists (*own*) |
| Stream beat to row 0 | at most 8 cycles | none | 6.23 ns, 7 cycles, measured at row 0 with 240 ps on each crossing (*own*) (the same); derived bound 6.17 ns at 180 ps |
| FIFO pointer crossings | 180 ps each with setup, both skews of a FIFO at most 120 ps | none | crossings 99.6 to 115.2 ps at SS, 48.3 to 53.6 ps at FF; skew sums 69.1 and 70.3 ps at SS, 43.5 and 45.1 ps at FF (*own*) (95.0 to 110.2 ps, 69.4 and 71.5 ps) |
| Static IR drop per rail | 1.0% tile, 1.4% fabric at workload power; 3% summed at 1.25 x | 0.58% VDD, 0.55% VSS at 8.25 mW | 1.22% VDD, 1.02% VSS at 82.8 mW (1.18%, 1.02% at 82.6 mW); summed at 1.25 x: 2.26% VDD, 1.97% VSS (2.20%, 1.96%) (*own*) |
| `fabric_clk` insertion | 600 ps | 172 ps inside the tile | 373.5 ps at SS, flat (386.2) (*own*) |
| `noc_clk` insertion | 350 ps | none | 137.5 ps at SS, flat (136.4) (*own*) |
| `fabric_clk` skew, all tiles and spine | 100 ps | 12 ps | 20.1 ps, flat (29.1) (*own*) |
| Hold buffers | under 8% of cell area | 1.45% | 1.79%, the last repair's delay buffers among them (1.93%) (*own*) |
| SLVT cells | at most 25% | 6.64% | 15.81%, the 2,700 pin repeaters among them (17.42%) (*own*) |
| Tile utilization | 52% | 52.8% routed | none |
| Channels between tiles | at most 10 um | none | 8.19 um (*own*) |
| Outline (goals at RTL freeze) | tile 7,100 um2, fabric 80,000 um2 | 83.97 um square, 7,051 um2 | 368.514 um by 214.464 um, 79,033 um2 (the same) |
| Cells (estimates, not limits) | tile 22,000; top 11,000 of its own; about 187,000 placed in all | 20,134 synthesized, 23,423 placed | 15,983 synthesized and 25,681 placed of its own (15,652 and 24,803) |
| Reach of the routing planes | every plane from each read output | none | within 6 switch boxes, the release 1.1 pattern |
| DRC, LVS | no error beyond a stock block's | clean | clean, tiles merged; 0 router violations after the reroute of 3 M7 shorts |

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests and the scripts' unit tests,
regenerates the test cases and compares them with the committed ones,
runs the reach check of the release 1.0 switch pattern (which must fail)
and of the release 1.1 pattern (which must pass), and the patched model's
tests. It then builds the 2.2 sources (`make eco12-sources`: the RTL,
bench, model and cases with the patches of `eco/` and `eco12/`), runs the
sign-off command's lock, design, bench, coverage and mutants checks of the
2.2 fabric and its lock and design checks of the 2.0 tile, takes the tile
through synthesis and global placement with its equivalence proof,
floorplan check and early constraint check, lays the tile out with its
views (which the fabric's synthesis reads), synthesizes the 2.2 fabric
with its early constraint check, and runs the four-state reset check on
the RTL and both synthesized netlists. On a clean clone of commit
`ff0c096` with an empty HOME, `.ci/run` (`make ci THREADS=8`) passed in
12 min 5 s, beside the release run of the same commit.

`make signoff` is release 2.2 from a clean checkout: the 2.0 tile laid
out again and checked against its DEF checksum, both levels signed off,
the 2.2 fabric laid out, its own checks and its hand-off views;
`SIGNOFF_FLAGS=--release` applies the release bars. Its parts and the
other targets that serve release 2.2:

| Target | Result |
|---|---|
| `make eco12-sources` | The 2.2 sources: `rtl/`, `tb/`, `model/` and `tests/` with the patches of `eco/` and then `eco12/`, in `build/eco12` |
| `make eco-reach`, `make eco-model` | The reach check of the release 1.0 pattern (which must fail) and the 1.1 pattern, the patched model's tests and cases |
| `make LEVEL=tile VARIANT=g11 ci-flow` | The 2.0 tile's synthesis, floorplan, placement, equivalence and floorplan check |
| `make g11-tile` | The 2.0 tile laid out again at 0.908 ns, with its GDS, LEF, Liberty and SPEF of each corner |
| `make g22-fabric` | The 2.2 fabric laid out on the 2.0 tile's views, with its last repairs, GDS with the tiles merged, views and picture |
| `make check-released22` | The 2.0 tile's DEF against its recorded checksum |
| `make own-checks-g22` | The sixteen own checks on the 2.0 tile and the 2.2 fabric |
| `make check-stream-phase`, `make check-timed-netlist`, `make check-stream-limit6` | Three of them alone: the input stream on the RTL with the pointers' crossings delayed, the bench on the final netlists with SDF delays, and the stream check on a copy with the fill limit of 6, which must fail |
| `make handoff22` | The hand-off views of the 2.0 tile and the 2.2 fabric in `build/handoff_g22`, with a manifest |
| `make doc-images` | The routed pictures in `doc/images/`; on these sources only the 2.2 fabric's is made from the layout that this commit builds, and the others (the 1.0 tile, the 1.0, 2.0 and 2.1 fabrics and the channels) are those that commit `ebbd8ee` makes |
| At commit `ebbd8ee` | `make signoff` (release 2.1), `make signoff-20`, `make signoff-12`, `make signoff-11`; the layouts and ECO stages of releases 1.0 to 2.1 (`make fabric-layout`, `make eco-tile`, `make eco-fabric`, `make eco12-fabric`, `make g11-fabric`, `make g21-fabric`, `make g21-probe`), their own checks (`make own-checks`, `own-checks-eco`, `own-checks-eco12`, `own-checks-g11`, `own-checks-g21`), hand-offs (`make handoff`, `handoff12`, `handoff20`, `handoff21`), checksums (`make check-released` to `check-released21`) and the channel budget (`make g21-channel-budget`) and release 2.0's studies (`make g11-start-point`, `g11-hop-parts`, `g11-crossing-sweep`, `timed-netlist-20`, `check-timed-netlist-moved`) |

The project needs the machine's installed tools: OpenROAD-flow-scripts
with OpenROAD, Yosys, Verilator, KLayout, Python 3 and the `signoff`
command, which is the project's sign-off. Synthesis, the router, the
simulator and the equivalence checker are the team's tools, named with
their versions and steps in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | Self-checking top-level testbench, the monitor of the final-netlist runs, the row-0 latency monitor, the delayed synchronizer model of the stream check and the synchronizer model with the layout's crossing times of the timed-netlist check |
| `model/` | Python reference model and test-case generator |
| `tests/cases/` | Generated test cases (frames, input beats, expected results) |
| `tests/faults/` | Deliberate faults that the bench must catch |
| `constraints/` | Constraints of each level by mode |
| `flow/` | Flow settings, hooks and floorplan generation of each level; `flow/g11` those of release 2.0 (the 2.2 build takes its tile settings and last repair stage), `flow/g21` release 2.1's (the base of 2.2's), `flow/g21probe` its probe and `flow/g22` release 2.2's |
| `scripts/` | Floorplan checks, bump map and the project's own sign-off scripts |
| `signoff/` | Sign-off configurations of every release, locked limits and pending items |
| `designs/` | Design descriptions of the tile, of the ECO's levels and of releases 2.0 to 2.2 |
| `eco/` | Release 1.1: patches of RTL, model, bench and cases, which the 2.2 sources still take, and the released DEF checksums |
| `eco12/` | Release 1.2: patches of RTL and bench, which the 2.2 sources still take, and the DEF checksums of the layouts that it starts from |
| `g11/`, `g21/`, `g22/` | Releases 2.0 to 2.2: the DEF checksums of releases 1.0 to 1.2, of 1.0 to 2.0, and of the 2.0 tile |
| `views/fabric/`, `views/fabric_eco/`, `views/fabric_eco12/`, `views/fabric_g11/`, `views/fabric_g21/`, `views/fabric_g22/` | The fabric's LEF and Liberty views of each release, generated by the views targets |
| `runs/` | Run table and records |
| `tools/` | Everything that names the team's tools |
| `doc/` | Specification, interface, review and integration notes |
