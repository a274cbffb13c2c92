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

Release 2.2 is release 2.1 laid out again on mended sources, with the 2.0
tile as released (same DEF checksum). It mends two faults that every
earlier release carries: after `fabric_rst_n` a data packet left open by
the host swallowed the next configuration packet, which was never
answered, and after a `noc_rst_n` of the minimum two cycles `m_axis_tvalid`
was still high at the first edge after the port rose, so a receiver reset
by the same signal took a beat from before the reset. Only configuration
packets are framed at the input now, and `m_axis_tvalid` passes an AND
cell with the raw port, whose arc the constraints disable (Specification,
5; Interface, 6). The testbench's `fabric_reset` and `noc_reset` runs
test both; each new test fails on the sources before the mend. The
interface and specification also state twelve rules that they had left
open or stated wrongly.

The 2.2 figures come from the work tree at commit `e9e6bd9` (the layout of
commit `8daaef7`, which the later commits do not change): the 2.0 tile
signed off again (SIGNOFF PASS, 28 checks) and the 2.2 fabric signed off
with `--record` (SIGNOFF PASS, 30 checks): setup +31.5 ps at SS and +110.0
ps at FF, hold +25.6 ps at SS and +5.5 ps at FF, 82.8 mW, drop 1.22%.
Global routing's first routes end with 7 gcell edges one track over and
none short of tracks; after the repairs 4 edges stay one track over, all
in the spine. Detailed routing ended its rounds with 3 shorts on M7 over
the row-0 pins, which a step on the routed database rerouted to none.
Not run for release 2.2, for lack of time in the session: the sign-off
under the release bars from a clean clone (`make signoff
SIGNOFF_FLAGS=--release`), the project's own checks on the 2.2 layout
(`make own-checks-g22`) and its hand-off (`make handoff22`). They are
listed in `signoff/pending`. Releases 1.0 to 2.1 are not laid out again:
their sources carry both faults, and they are reproduced as released, with
their targets, at commit `ebbd8ee`. Every figure below that names release
2.1 or earlier comes from those releases' runs.

Release 2.1 is commit `ebbd8ee` (tag `v2.1`). One `make signoff
SIGNOFF_FLAGS=--release` of it from a fresh clone with an empty build
folder, started at 22:46 UTC on 2026-12-21, passed in 56 min 47 s (make
exit 0). It rebuilt the layouts of releases 1.0 to 2.0 with their seven
recorded DEF checksums, signed off the 2.0 tile and the 2.1 fabric under
the release bars (SIGNOFF PASS, 28 and 31 checks), ran all sixteen own
checks on release 2.1 at 0.908 ns, the crossing sweep and the timed
netlists against the crossing reference among them, and wrote the 2.1
hand-off views. Every 2.1 figure below comes from that run
(`runs/runs.rst`, section 9.6) unless it names another. Commits after it
change only documents, the tools' notes and the import line of one unit
test.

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
Release 2.0 keeps its own target (`make signoff-20`), release 1.2
`make signoff-12` and releases 1.0 and 1.1 `make signoff-11`.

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
changes only the switch-box pattern and release 1.2 only the input FIFO's
fill limit.

| Part | State |
|---|---|
| Specification, interface, review table (R1 to R10, S1 to S6, C1, C2, L1 to L12, E1 to E4, D1 to D4, G1 to G5) | Closed; 2.1 adds the channel's budget (Specification, 6.3) and the cycles that follow a clock crossing (Interface, 4.3) |
| Reference model and generated cases | Closed; releases 1.2 to 2.1 change neither; reach check passes on 1.1 and fails on 1.0 |
| RTL of both levels | Frozen; C2 after the freeze; releases 1.1 and 1.2 as patches, each on its own copy; releases 2.0 and 2.1 are the 1.2 RTL unchanged |
| Testbench, 12 runs, the release probe among them | 2.1: all pass at 0.908 ns on the RTL, on the fabric's gate runs and on the final netlists of both levels together (*own*); with SDF delays all 22 timed runs log the same beats as the RTL with the layout's crossing timing at their corner, and 19 the same as the zero-delay RTL (*own*) |
| Stream check, 2.1 (*own*) | 870 runs pass at 0.908 ns: each pointer's delay swept from 0 to 240 ps in 20 ps steps with the other at 240 ps at 32 phases, walking phases (797 and 803 ps), bursts and backpressure; worst 999 beats a window, latency 6.23 ns (7 cycles), return to the full rate in 11 cycles; on a copy with the limit of 6 all 870 runs fail (856 at worst). Crossing sweep on the RTL: first starved sums 544, 540 and 540 ps, no less than the 540 ps allowance |
| Mutants | 2.1: fabric 28 of 30 and 19 of 20 (the same three survivors as 1.1 to 2.0), tile (2.0's) 30 of 30 and 20 of 20 |
| Coverage | 2.1: 100% of lines, 218 of 219 branches; in CI |
| Tile sign-off (`tile_g11`, the 2.0 tile) | **SIGNOFF PASS** under the release bars, `lock` and `record` among 28 checks |
| Fabric sign-off, 2.2 (`fabric_g22`) | **SIGNOFF PASS** in the work tree with `--record` (30 checks); not yet run under the release bars (`signoff/pending`) |
| Release 2.2 mend | Input framing of configuration packets only, `m_axis_tvalid` gated by `noc_rst_n`; tests in the bench's `fabric_reset` and `noc_reset` runs fail before the mend and pass after it |
| Fabric sign-off, 2.1 (`fabric_g21`) | **SIGNOFF PASS** under the release bars, `equiv`, `rtl`, `rebuilt`, `levels`, `lock` and `record` among 31 checks |
| Global routing, 2.1 | First routes: 11 gcell edges one track over the adjusted capacity, none short of tracks, none in the channel (2.0: 6,845 over, 895 short). After the repairs: 14 edges one track over in the spine (open, `signoff/pending`). Detailed routing: no marker; the probe of the 2.0 trial that broke: no marker |
| Releases 1.0 to 2.0 | Layouts rebuilt with their seven recorded DEF checksums (`make check-released21`); release 2.0 signed off by `make signoff-20` (commit `35c9fcc`), release 1.2 by `make signoff-12`, releases 1.0 and 1.1 by `make signoff-11`; the own checks `stream-phase` and `timed-netlist` fail on 1.0 and 1.1 (`signoff/pending`); release 2.0's timed netlists pass against the crossing reference (`make timed-netlist-20`) |
| Project's own checks, 2.1 | All sixteen pass: hold area, SLVT, utilization and channels, IR sum, flat clock with the pointer crossings and skews, flat timing, scan shift, four-state reset, stream check, latency, stream check on the limit-6 copy (which must fail), final netlists, timed netlists, bump currents, bump grid, crossing sweep |
| Hand-off views | `make handoff21`: GDS, LEF, Liberty and SPEF of each corner, netlist, func and shift SDC of the 2.0 tile and the 2.1 fabric, with a manifest; `make handoff20`, `make handoff12` and `make handoff` for the earlier releases |

`signoff/pending` lists the two checks that fail on releases 1.0 and 1.1,
and one item of release 2.1: after the repairs, global routing leaves 14
gcell edges one track over the adjusted capacity, all in the spine beside
the grid's via stacks, none short of tracks, and detailed routing ends
with no marker. Three layouts of the fix and a full reroute after the
repairs did not reach zero (`runs/runs.rst`, 9.2). Release 2.0's open item,
its timed netlists, is closed: against the RTL with the layout's crossing
timing all 22 timed runs match (`make timed-netlist-20` in the work tree
on commit `e630756`), and 18 match the zero-delay RTL, the 4 that differ
being those listed for 2.0 (Interface, 4.3). Nothing is pending for release
1.2. Known weaknesses that no check fails:

- The flow places 2,700 SLVT buffers under the tiles' centre pins. The
  fabric's SLVT share is 17.4% (2.0: 8.9%, limit 25%), and the IR sum
  rose to 2.20% on VDD (2.0: 2.04%, limit 3%), its worst point now in the
  channel between the rows, whose rails are fed only from its ends and the
  three windows.
- 38 of the 1,076 channel buffers, those of the westmost and eastmost
  pins, were legalized into the side rings beside the channel's ends, a
  few um from the channel.
- Detailed routing of the release layout reached no marker only in its
  tenth round: some 80 markers between one row-0 pin's own wire and one
  row-1 wire stood from the third round to the ninth (2.0 cleared in its
  second, the probe in its third).
- The crossing reference of the timed-netlist check models only the
  synchronizers. In 21 of its 22 runs a synchronizer's input changes at
  the same picosecond as its sample, and both the netlist and the model
  take the new value, by the simulator's event order. The parasitics of SS
  and FF are the same file, since the kit's extraction has one model.
- Release 2.1 holds hold at FF by +6.2 ps in the tile, +7.5 ps in the
  fabric and +6.3 ps flat. The tile swaps no register to SLVT, so its
  register-to-edge hop part needs 220 ps of the 708 ps of data budget.
- The flow times the fabric_clk scan inputs into the tiles from the clock
  edge, since sign-off's function mode times none of them; the fabric's
  last repair stage delays scan outputs for the flat port hold (nine in
  2.0, eleven in 2.1), whose reference clock arrival differs from the
  fabric's own at FF.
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
- The row-0 latency monitor samples the tiles' ports at the falling
  `fabric_clk` edge and was run on the RTL only, not with SDF delays.
- Hold margins are thin: +4.9 ps in the tile at FF in both releases, and
  +4.9 ps flat across both levels at FF.
- Surviving mutants of the fabric's draw: two bypass-cell faults whose
  straight-on input is tied low at the array's edge (equivalent, but not
  proved so by the sign-off command on the whole fabric), and the port term
  of the reset handshake's acknowledge, which only moves the release of the
  ports after a second reset within the first one's clearing, by up to
  10.4 ns and within the interface's 24 cycles (`runs/mutants.rst`).
  Releases 1.1 and 1.2 have the same three. Two more that its first draw left, which
  release 1.0 had caught only by chance, are caught by six sweep
  configurations aimed at them; a sweep of every connection-box and
  crossbar choice was not written.
- The fabric's row-0 centre pin row is the hard place of its routing. The
  clean rebuilds route it with no violation and no hand tuning, but a
  change of netlist or repair may need the scheme tuned again.
- The release 1.1 fabric's DEF is the released one with a first comment
  line that names release 1.1, since the sign-off command refuses a frozen check whose
  start has the same content as the layout (`runs/runs.rst`, 5.3).
- Nothing in the hardware refuses an image of the other release; the host
  must run the release probe first (Integration Notes, 10.1).
- The flat checks run in the router's timer. Run once in OpenSTA on the
  release run's files, the same scripts gave equal or kinder figures (flat
  setup +39.0 ps against +30.4 ps, hold +4.9 ps in both, clock figures
  within 0.1 ps), but OpenSTA crashed in the hop search, so its hop figures
  come from reports between the same registers (`runs/runs.rst`, 6.1).
- The bench with SDF delays runs the random and sweep configurations at FF
  alone, since their bypassed routes are not timed and miss SS by up to
  229 ps. Its SDF holds the timer's delays without the 5% derate, and it
  compares neither the cycle counts nor the release 1.2 bench's latency
  estimate from the output's timing with the RTL's, since both follow the
  crossings' delay.

## Exit criteria

The requirements' three exit criteria, each with the run that shows it, for
release 2.1 (release 2.0 passed all three in its own release run,
`runs/runs.rst` 8.6, with its timed netlists then open):

| Criterion | Run | Result |
|---|---|---|
| Both levels signed off from one clean build, IR target met from the real bump array at 1.25 times peak-workload power | Release run, sign-off of both levels and the IR sum (*own*) | SIGNOFF PASS for both levels at 0.908 ns; drop summed at 1.25 x the workload at 0.908 ns: 2.20% VDD and 1.96% VSS against 3%, fed only at the 28 bumps |
| Configuration load, readback and peak workload pass on the final netlist | Release run, `make check-final-netlist` and `make check-timed-netlist` at 0.908 ns (*own*) | Spine and eight tiles as final netlists: 282-beat load, all 8 frames read back bit for bit, workload at 1,000 beats a window, the probe on the release 1.1 result bit; 40 runs pass. With SDF delays all 22 timed runs equal the RTL with the layout's crossing timing beat for beat, with no timing-check violation |
| Handed over: tile abstract and GDS, fabric GDS, bump map and grid description, IR report | Release run, `make handoff21` | 22 views with a manifest in `build/handoff_g21`; bump map, grid and IR report in `doc/integration.rst` (13, 14) and the specification's section 7 |

## Targets and results

The table below gives each target of the requirements against the measured
figure of release 2.1, with release 2.0's beside it in brackets, from the
release runs of each (`runs/runs.rst`, sections 9.6 and 8.6). The clock target of both is the speed grade's 0.908 ns. The
tile of 2.1 is 2.0's. Figures are from the sign-off command's whole run of
each level unless marked *own* (the project's own checks, which read both
levels flat).

| Target | Limit | Tile (2.0's) | Fabric, 2.1 (2.0) |
|---|---|---|---|
| Fabric clock | 1.101 GHz (0.908 ns) at SS, 0.63 V, 100 C | setup +21.6 ps, hold +6.2 ps | setup +34.8 ps, hold +7.5 ps over both clocks (+31.8, +6.3); flat: setup +23.7 ps, hold +6.3 ps (+23.7, +6.3) (*own*) |
| NoC clock | 1.25 GHz | none | met in the same run (its slack items cover both clocks) |
| Length-four hop, setup | one cycle | hop split 220, 205 and 283 ps with 200 ps of margin | +258.8 ps at SS, flat (+262.2) (*own*) |
| Length-one hop between tiles, hold | no miss | none | +86.9 ps at FF, flat (+92.9) (*own*) |
| Stream throughput, in and out | at least 995 a 1,000 cycles | 1000, 1000 (bench at 0.908 ns) | same bench; at least 999 in every window with each pointer crossing delayed by up to 240 ps, at every phase (*own*); 1000 on the final netlists (*own*) |
| Whole configuration | at most 400 beats | 282 (bench) | same bench; 282 on the final netlists (*own*) |
| Stream beat to row 0 | at most 8 cycles | none | 6.23 ns, 7 cycles, measured at row 0 with 240 ps on each crossing (*own*) (the same); derived bound 6.17 ns at 180 ps |
| FIFO pointer crossings | 180 ps each with setup, both skews of a FIFO at most 120 ps | none | crossings 95.0 to 110.2 ps at SS, 45.5 to 52.0 ps at FF; skew sums 69.4 and 71.5 ps at SS, 43.5 and 45.2 ps at FF (*own*) (94.9 to 114.6 ps, 73.9 and 76.1 ps) |
| Static IR drop per rail | 1.0% tile, 1.4% fabric at workload power; 3% summed at 1.25 x | 0.58% VDD, 0.55% VSS at 8.25 mW | 1.18% VDD, 1.02% VSS at 82.6 mW (1.05%, 1.02% at 82.6 mW); summed at 1.25 x: 2.20% VDD, 1.96% VSS (2.04%, 1.97%) (*own*) |
| `fabric_clk` insertion | 600 ps | 172 ps inside the tile | 386.2 ps at SS, flat (489.8) (*own*) |
| `noc_clk` insertion | 350 ps | none | 136.4 ps at SS, flat (136.1) (*own*) |
| `fabric_clk` skew, all tiles and spine | 100 ps | 12 ps | 29.1 ps, flat (44.7) (*own*) |
| Hold buffers | under 8% of cell area | 1.45% | 1.93%, the last repair's delay buffers among them (1.51%) (*own*) |
| SLVT cells | at most 25% | 6.64% | 17.42%, the 2,700 pin repeaters among them (8.94%) (*own*) |
| Tile utilization | 52% | 52.8% routed | none |
| Channels between tiles | at most 10 um | none | 8.19 um (*own*) |
| Outline (goals at RTL freeze) | tile 7,100 um2, fabric 80,000 um2 | 83.97 um square, 7,051 um2 | 368.514 um by 214.464 um, 79,033 um2 (the same) |
| Cells (estimates, not limits) | tile 22,000; top 11,000 of its own; about 187,000 placed in all | 20,134 synthesized, 23,423 placed | 15,652 synthesized and 24,803 placed of its own (25,562) |
| Reach of the routing planes | every plane from each read output | none | within 6 switch boxes, the release 1.1 pattern |
| DRC, LVS | no error beyond a stock block's | clean | clean, tiles merged; 0 router violations |

The top's own logic is larger than its first estimate because its FIFOs,
edge registers and one-cycle CRC datapath are built of flip-flops and XOR
trees (Specification, 1.1). The locked `cells` limits (44,000 a tile and
22,000 for the top) are ceilings at twice the estimates, since synthesis
settings alone move a count by about half.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

From release 2.2 it runs the model's tests and cases, the reach check of
the switch pattern, the sign-off command's lock, design, bench, coverage
and mutants checks of the 2.2 sources, the 2.0 tile through global
placement with its early check, the 2.2 fabric's synthesis with its early
check and the four-state reset check on the RTL and both synthesized
netlists. The paragraph below describes it as it stood for release 2.1. `make signoff` is release 2.2, and `make
g22-fabric`, `make own-checks-g22` and `make handoff22` its layout, own
checks and views; the targets of earlier releases reproduce them only at
commit `ebbd8ee`.

It runs the reference model's tests, regenerates the test cases and
compares them with the committed ones, runs the sign-off command's function
checks (lock, design, bench, mutants) at both levels, takes the tile through
synthesis and global placement with its equivalence proof and floorplan
check, synthesizes the fabric, runs the early constraint checks of both
levels and the four-state reset check on the RTL and both synthesized
netlists, for release 1.1 the reach check, the patched model's tests and
the lock, design and bench checks of both ECO configurations, for
release 1.2 the lock, design and bench checks of its fabric, for release
2.0 the lock and design checks of both levels and the fabric's bench at
0.908 ns, and for release 2.1 the lock and design checks of its fabric
(the 2.1 fabric runs 2.0's bench on the same sources, so it runs once, in
`fabric_g11`'s). On a clean clone of commit `616b502` with an empty HOME
and nothing else running, `.ci/run` (`make ci THREADS=8`) passed in 11 min
11 s. Other targets:

| Target | Result |
|---|---|
| `make LEVEL=tile ci-flow` | Tile synthesis, floorplan, placement, equivalence and floorplan check |
| `make tile-route`, `make tile-views` | Routed tile, GDS, LEF, Liberty and SPEF of each corner, resolved SDC |
| `make fabric-place`, `make fabric-route` | The fabric with the tile's views |
| `make fabric-layout` | The fabric routed, with its ECO, GDS with the tiles merged, and its views |
| `make eco-sources` | The sources with the patches of `eco/` applied, in `build/eco` |
| `make eco-tile`, `make eco-fabric` | Release 1.1: the tile rewired on its released layout, and the released fabric with the ECO tile, with their views |
| `make eco-reach`, `make eco-model` | The reach check of both patterns, the patched model's tests and cases |
| `make eco12-sources`, `make eco12-fabric` | Release 1.2: the release 1.1 sources with the patches of `eco12/` in `build/eco12`, and the release 1.1 fabric with the functional patch, its GDS, views and pictures |
| `make check-released`, `make check-released12` | The layouts that the ECOs start from against the recorded DEF checksums |
| `make own-checks`, `make own-checks-eco`, `make own-checks-eco12` | The project's own checks of releases 1.0 to 1.2, after their sign-off runs |
| `make check-stream-phase`, `make check-timed-netlist` | The input stream on the RTL with the pointers' crossings delayed, and the bench on the final netlists with SDF delays; both among the own checks, and both fail on releases 1.0 and 1.1 |
| `make check-stream-limit6` | The release 1.2 stream check on a copy with the fill limit of 6, which must fail |
| `make handoff`, `make handoff12` | Every hand-off view of both levels of a release in `build/handoff`, `build/handoff_eco` and `build/handoff_eco12`, with manifests |
| `make g11-tile`, `make g11-fabric` | Release 2.0: both levels laid out again from the release 1.2 sources at 0.908 ns, with their views |
| `make g11-start-point`, `make g11-hop-parts`, `make g11-crossing-sweep` | Release 2.0's starting point by class, the tile's hop parts, and the crossing allowance on the RTL |
| `make own-checks-g11`, `make handoff20`, `make check-released20` | Release 2.0's own checks and hand-off views, and the DEF checksums of releases 1.0 to 1.2 |
| `make g21-fabric`, `make g21-probe` | Release 2.1: the fabric laid out again on the 2.0 tile with its views, and the probe of the 2.0 trial that broke, through detailed routing |
| `make g21-channel-budget` | The channel's tracks against their use by layer and class, from each layout's globally routed database, with a picture of the overflow |
| `make own-checks-g21`, `make handoff21`, `make check-released21` | Release 2.1's own checks (the crossing sweep among them) and hand-off views, and the DEF checksums of releases 1.0 to 2.0 |
| `make timed-netlist-20`, `make check-timed-netlist-moved` | Release 2.0's timed netlists against the crossing reference, and the same check with one bit moved across its capture edge, which must fail |
| `make signoff` | Release 2.1 from a clean checkout: the layouts of releases 1.0 to 2.0 against their checksums, the 2.0 tile signed off, the 2.1 fabric laid out and signed off, its own checks and hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-20` | Release 2.0 from a clean checkout, as it was signed off |
| `make signoff-12` | Release 1.2 from a clean checkout, as it was signed off |
| `make signoff-11` | Releases 1.0 and 1.1 as they were signed off |
| `make doc-images` | The routed pictures of both levels and of the 2.0 and 2.1 fabrics, and the channel pictures, in `doc/images/` |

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
| `flow/` | Flow settings, hooks and floorplan generation of each level; `flow/g11` those of release 2.0, `flow/g21` release 2.1's and `flow/g21probe` its probe |
| `scripts/` | Floorplan checks, bump map and the project's own sign-off scripts |
| `signoff/` | Sign-off configurations of every release, locked limits and pending items |
| `designs/` | Design descriptions of the tile, of the ECO's levels and of releases 2.0 and 2.1 |
| `eco/` | Release 1.1: patches of RTL, model, bench and cases, and the released DEF checksums |
| `eco12/` | Release 1.2: patches of RTL and bench, and the DEF checksums of the layouts that it starts from |
| `g11/`, `g21/` | Releases 2.0 and 2.1: the DEF checksums of releases 1.0 to 1.2, and of 1.0 to 2.0 |
| `views/fabric/`, `views/fabric_eco/`, `views/fabric_eco12/`, `views/fabric_g11/`, `views/fabric_g21/` | The fabric's LEF and Liberty views of each release, generated by the views targets |
| `runs/` | Run table and records |
| `tools/` | Everything that names the team's tools |
| `doc/` | Specification, interface, review and integration notes |
