# Aizpute-eFPGA

Aizpute-eFPGA is an embedded FPGA fabric of eight identical tiles with
pipelined routing, for custom pre- and post-processing beside an inference
accelerator's NoC. It takes data and configuration on one 128-bit
AXI4-Stream input and returns results, readback and status on one 128-bit
AXI4-Stream output, both on a 1.25 GHz NoC clock, and runs its fabric at
1.0 GHz. Each tile is a 2 by 2 array of sites, each with a switch box of 64
registered single-driver tracks and a cluster of six fracturable 6-input
LUTs. The design is built in ASAP7 in two levels: `tile`, hardened once and
placed eight times, and the top `fabric` with its spine along the south edge.

![Routed fabric](doc/images/fabric_routed.png)

The specification is in `doc/specification.rst`, the ports and every rule
seen at them in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, and the notes for the accelerator's top-level
owner in `doc/integration.rst`.

## Status

Release 1.2 is commit `04e4f7b` (tag `v1.2`). One `make signoff
SIGNOFF_FLAGS=--release` of it from a fresh clone with an empty build folder
(83 min 55 s from 11:49 UTC on 2026-12-21) rebuilt the layouts of releases 1.0
and 1.1 that it starts from with their recorded DEF checksums, signed off
the release 1.1 tile and the release 1.2 fabric under the release bars, ran
the fifteen own checks on release 1.2 and wrote its hand-off views. Every
figure below comes from that run (`runs/runs.rst`, section 7.4) unless it
names another.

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
| Specification, interface, review table (R1 to R10, S1 to S6, C1, C2, L1 to L12, E1 to E4, D1 to D4) | Closed |
| Reference model and generated cases | Closed; release 1.2 changes neither; reach check passes on 1.1 and fails on 1.0 |
| RTL of both levels | Frozen; C2 after the freeze; releases 1.1 and 1.2 as patches, each on its own copy |
| Testbench, 12 runs, the release probe among them | 1.2: all pass on the RTL, on each level's gate runs and on the final netlists of both levels together (*own*); with SDF delays all 34 runs pass, the workload at SS at the full rate (*own*; the random and sweep configurations at FF only) |
| Stream check, 1.2 (*own*) | 1,254 runs pass: each pointer's delay swept from 0 to 450 ps in 25 ps steps with the other at 450 ps at 32 phases, walking phases (797 and 803 ps), bursts after an idle input and backpressure; worst 999 beats a window (walking, 797 ps), latency 7.44 ns (450 ps on both crossings), return to the full rate in 11 cycles; on a copy with the limit of 6, 1,217 of the runs fail (856 at worst) |
| Mutants | 1.2: fabric 28 of 30 and 19 of 20 (the same three survivors), tile 30 of 30 and 20 of 20 (the release 1.1 tile); 1.1 and 1.0: fabric 28 of 30 and 19 of 20, tile 30 of 30 and 20 of 20 |
| Coverage | 1.2: 100% of lines, 99.1% (217 of 219) of branches; 1.1: 98.6%; in CI |
| Tile sign-off, 1.2 (the release 1.1 tile) | **SIGNOFF PASS** under the release bars, `frozen`, `goals`, `lock` and `record` among 29 checks, with the figures of release 1.1 |
| Fabric sign-off, 1.2 (ECO) | **SIGNOFF PASS** under the release bars, `frozen` (ports, pins, outline, placement, clock tree), `goals`, `equiv` and `rtl` against the patched synthesis and RTL, `rebuilt`, `levels`, `lock` and `record` among 32 checks |
| Releases 1.0 and 1.1 | Layouts rebuilt in the release run with their recorded DEF checksums (`make check-released12`); signed off by `make signoff-11`, last run on commit `5e9851f` (SIGNOFF PASS at each level); the own checks `stream-phase` and `timed-netlist` fail on both (`signoff/pending`) |
| Project's own checks, 1.2 | All fifteen pass: hold area, SLVT, utilization and channels, IR sum, flat clock with the pointer crossings and skews, flat timing, scan shift, four-state reset, stream check, latency, stream check on the limit-6 copy (which must fail), final netlists, timed netlists (34 of 34, no timing-check violation), bump currents, bump grid |
| Hand-off views | `make handoff12`: GDS, LEF, Liberty and SPEF of each corner, netlist, func and shift SDC of both levels of release 1.2, with a manifest; `make handoff` for releases 1.0 and 1.1 |

`signoff/pending` lists only the two checks that fail on releases 1.0 and
1.1; nothing is pending for release 1.2. Known weaknesses that no check
fails:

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
release 1.2 (releases 1.0 and 1.1 passed the first and third in the release
run of release 1.1, and the second except for the workload's rate with SDF
delays at SS):

| Criterion | Run | Result |
|---|---|---|
| Both levels signed off from one clean build, IR target met from the real bump array at 1.25 times peak-workload power | Release run, sign-off of both levels and the IR sum (*own*) | SIGNOFF PASS for the release 1.1 tile and the release 1.2 fabric; drop summed at 1.25 x: 1.87% VDD and 1.66% VSS against 3%, fed only at the 28 bumps |
| Configuration load, readback and peak workload pass on the final netlist | Release run, `make check-final-netlist` and `make check-timed-netlist` (*own*) | Spine and eight tiles as final netlists: 282-beat load, all 8 frames read back bit for bit, workload figures equal to the RTL's, the probe on the release 1.1 result bit; 40 runs pass. With SDF delays all 34 runs pass at SS and FF with no timing-check violation, the workload at 1,000 input and output beats a window |
| Handed over: tile abstract and GDS, fabric GDS, bump map and grid description, IR report | Release run, `make handoff12` | 22 views with a manifest in `build/handoff_eco12`; bump map, grid and IR report in `doc/integration.rst` and the specification's section 7 |

## Targets and results

The table below gives each target of the requirements against the measured
figure of release 1.2, with release 1.1's beside it where it differs, from
the release runs of each (`runs/runs.rst`, sections 7.4 and 5.5). The tile
of release 1.2 is that of release 1.1, signed off again in the release 1.2
run. Figures are from the sign-off command's whole run of each level unless
marked *own* (the project's own checks, which read both levels flat).

| Target | Limit | Tile, 1.2 (1.1) | Fabric, 1.2 (1.1) |
|---|---|---|---|
| Fabric clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +28.6 ps, hold +4.9 ps (the same) | setup +40.5 ps (the same), hold +5.6 ps over both clocks; flat: setup +30.4 ps, hold +4.9 ps (*own*) |
| NoC clock | 1.25 GHz | none | met in the same run (its slack items cover both clocks) |
| Length-four hop, setup | one cycle | none | +326.8 ps at SS, flat (*own*; the same) |
| Length-one hop between tiles, hold | no miss | none | +85.7 ps at FF, flat (*own*; the same) |
| Stream throughput, in and out | at least 995 a 1,000 cycles | 1000, 1000 (bench) | same bench; at least 999 in every window with each pointer crossing delayed by up to 450 ps, at every phase (*own*); 1000 on the final netlists with SDF delays at SS and FF (*own*) (1.1: **875 in** with SS delays) |
| Whole configuration | at most 400 beats | 282 (bench) | same bench; 282 on the final netlists (*own*) |
| Stream beat to row 0 | at most 8 cycles | none | 7.44 ns, 8 cycles, measured at row 0 with 450 ps on each crossing (*own*); derived bound 7.3 ns at 300 ps (1.1: 7 cycles, estimated from the output) |
| FIFO pointer crossings | 300 ps each; both skews of a FIFO at most 300 ps | none | crossings 86.6 to 125.6 ps at SS, 47.0 to 59.1 ps at FF; skew sums 65.4 and 65.4 ps at SS, 41.5 and 42.3 ps at FF (*own*) (1.1: the same layout, crossings bounded at 800 ps only) |
| Static IR drop per rail | 1.0% tile, 1.4% fabric at workload power; 3% summed at 1.25 x | 0.44% VDD, 0.46% VSS at 6.97 mW (the same) | 1.05% VDD, 0.87% VSS at 70.7 mW (the same); summed at 1.25 x: 1.87% VDD, 1.66% VSS (the same) (*own*) |
| `fabric_clk` insertion | 600 ps | 156 ps inside the tile | 373.0 ps at SS, flat (*own*; the same) |
| `noc_clk` insertion | 350 ps | none | 132.2 ps at SS, flat (*own*) |
| `fabric_clk` skew, all tiles and spine | 100 ps | 12 ps | 30.6 ps, flat (*own*; the same) |
| Hold buffers | under 8% of cell area | 1.89% | 1.64% (*own*) |
| SLVT cells | at most 25% | 7.43% | 11.95% (*own*) |
| Tile utilization | 52% | 52.2% routed | none |
| Channels between tiles | at most 10 um | none | 8.19 um (*own*) |
| Outline (goals at RTL freeze) | tile 7,100 um2, fabric 80,000 um2 | 83.97 um square, 7,051 um2 | 368.514 um by 214.464 um, 79,033 um2 |
| Cells (estimates, not limits) | tile 22,000; top 11,000 of its own; about 187,000 placed in all | 20,484 synthesized, 23,499 placed | 15,929 synthesized (15,894) and 24,957 placed of its own (24,952); 212,949 placed in all (212,944) |
| ECO goals | release 1.2: the patch's counts, no cell resized or moved | none (the release 1.1 tile) | 9 cells added, 4 removed, 0 resized, 0 moved, 28 nets rerouted, each at the patch's count (1.1: no change) |
| Reach of the routing planes | every plane from each read output | none | within 6 switch boxes (1.0: none beyond its own plane) |
| DRC, LVS | no error beyond a stock block's | clean | clean, tiles merged; 0 router violations |

The top's own logic is larger than its first estimate because its FIFOs,
edge registers and one-cycle CRC datapath are built of flip-flops and XOR
trees (Specification, 1.1). The locked `cells` limits (44,000 a tile and
22,000 for the top) are ceilings at twice the estimates, since synthesis
settings alone move a count by about half.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, regenerates the test cases and
compares them with the committed ones, runs the sign-off command's function
checks (lock, design, bench, mutants) at both levels, takes the tile through
synthesis and global placement with its equivalence proof and floorplan
check, synthesizes the fabric, runs the early constraint checks of both
levels and the four-state reset check on the RTL and both synthesized
netlists, for release 1.1 the reach check, the patched model's tests and
the lock, design and bench checks of both ECO configurations, and for
release 1.2 the lock, design and bench checks of its fabric. On a clean
checkout of commit `3fde7d8` with an empty HOME it took 17 min 1 s, with the
release run sharing the machine. Commit `68e3822`, after the release run,
gives the stream and final-netlist checks one routine for the start of
their log readers; on the release run's 2,582 run folders both readers give
the same verdicts and figures. Other targets:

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
| `make own-checks`, `make own-checks-eco`, `make own-checks-eco12` | The project's own checks of each release, after its sign-off runs |
| `make check-stream-phase`, `make check-timed-netlist` | The input stream on the RTL with the pointers' crossings delayed, and the bench on the final netlists with SDF delays; both among the own checks, and both fail on releases 1.0 and 1.1 |
| `make check-stream-limit6` | The release 1.2 stream check on a copy with the fill limit of 6, which must fail |
| `make handoff`, `make handoff12` | Every hand-off view of both levels of a release in `build/handoff`, `build/handoff_eco` and `build/handoff_eco12`, with manifests |
| `make signoff` | Release 1.2 from a clean checkout: the layouts of releases 1.0 and 1.1 that it starts from, the sign-off command on the release 1.1 tile and the release 1.2 fabric, the project's own checks and the hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-11` | Releases 1.0 and 1.1 as they were signed off |
| `make doc-images` | The routed pictures of both levels in `doc/images/` |

The project needs the machine's installed tools: OpenROAD-flow-scripts
with OpenROAD, Yosys, Verilator, KLayout, Python 3 and the `signoff`
command, which is the project's sign-off. Synthesis, the router, the
simulator and the equivalence checker are the team's tools, named with
their versions and steps in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | Self-checking top-level testbench, the monitor of the final-netlist runs, the row-0 latency monitor and the delayed synchronizer model of the stream check |
| `model/` | Python reference model and test-case generator |
| `tests/cases/` | Generated test cases (frames, input beats, expected results) |
| `tests/faults/` | Deliberate faults that the bench must catch |
| `constraints/` | Constraints of each level by mode |
| `flow/` | Flow settings, hooks and floorplan generation of each level |
| `scripts/` | Floorplan checks, bump map and the project's own sign-off scripts |
| `signoff/` | Sign-off configurations of both releases, locked limits and pending items |
| `designs/` | Design descriptions of the tile and of the ECO's levels |
| `eco/` | Release 1.1: patches of RTL, model, bench and cases, and the released DEF checksums |
| `eco12/` | Release 1.2: patches of RTL and bench, and the DEF checksums of the layouts that it starts from |
| `views/fabric/`, `views/fabric_eco/`, `views/fabric_eco12/` | The fabric's LEF and Liberty views of each release, generated by the views targets |
| `runs/` | Run table and records |
| `tools/` | Everything that names the team's tools |
| `doc/` | Specification, interface, review and integration notes |
