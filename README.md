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

Release 1.0 is commit `06a6cdf` (tag `v1.0`), signed off on 2026-12-20 by
one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty
build folder (57 min 57 s from 22:26 UTC): SIGNOFF PASS at both levels under
the release bars, every one of the project's own checks passing, and the
hand-off views written. Every figure below comes from that run
(`runs/runs.rst`, section 4.5) unless it names another. The attempt before
it, from commit `665af2a`, passed both sign-off runs but failed the
final-netlist check on a log line that the check did not read. The RTL is
frozen at `LUTS_PER_CLUSTER` = 6; one change was made after the freeze, C2
in the review table.

| Part | State |
|---|---|
| Specification, interface, review table (R1 to R10, S1 to S6, C1, C2, L1 to L10) | Closed |
| Reference model and generated cases | Closed |
| RTL of both levels | Frozen; C2 after the freeze |
| Testbench, 12 runs | All pass on RTL, on each level's gate runs, and on the final netlists of both levels together (*own*) |
| Mutants | Fabric 28 of 30 and 19 of 20 control; tile 30 of 30 and 20 of 20 |
| Coverage | 100% of lines, 98.6% of branches (fabric run); in CI |
| Deliberate faults of R1, R2, R3, R5, R6, R7 | Each fails its bench run, as the fabric's `faults` check |
| Tile layout and sign-off | **SIGNOFF PASS** under the release bars (28 checks pass; frozen, macros, antenna, rebuilt, levels and faults not applicable), release run |
| Fabric layout and sign-off | **SIGNOFF PASS** under the release bars (32 checks pass, `record`, `rebuilt`, `levels` and `lock` among them; frozen and antenna not applicable), release run |
| Project's own checks | All ten pass in the release run: hold area, SLVT, utilization and channels, IR sum, flat clock, flat timing, scan shift, four-state reset, latency, final netlists |
| Hand-off views | `make handoff`: GDS, LEF, Liberty and SPEF of each corner, netlist, func and shift SDC of both levels, with a manifest |

`signoff/pending` lists no open item. Known weaknesses that no check
fails:

- Every turn of the switch pattern keeps the track index modulo 4, so the
  routing falls into four planes joined only through the clusters
  (Specification, 2.2).
- Hold margins are thin: +4.9 ps in the tile at FF, and +4.9 ps
  flat across both levels at FF (release run).
- The fabric's row-0 centre pin row is the hard place of its routing: four
  of the eleven fabric layouts from F5 to F15 left faults there before the
  present track blockages, spine-top buffers and routing order. The clean
  rebuilds route it with no violation and no hand tuning, but a change of
  netlist or repair may need the scheme tuned again.
- Surviving mutants of the fabric's draw: two bypass-cell faults whose
  straight-on input is tied low at the array's edge (equivalent, but not
  proved so by the sign-off command on the whole fabric), and the port term
  of the reset handshake's acknowledge, which only moves the release of the
  ports after a second reset within the first one's clearing, by up to
  10.4 ns and within the interface's 24 cycles (`runs/mutants.rst`).
- The flat checks run in the router's timer and were not compared with
  OpenSTA. No delay-annotated gate-level simulation was run.
- The bump map's grid description lists one VSS strap on M8 below the first
  VDD strap that the grid generator does not build; the drop figures are
  those of the grid as built (Specification, 7.2).

## Exit criteria

The requirements' three exit criteria, each with the run that shows it:

| Criterion | Run | Result |
|---|---|---|
| Both levels signed off from one clean build, IR target met from the real bump array at 1.25 times peak-workload power | Release run, sign-off of both levels and the IR sum (*own*) | SIGNOFF PASS at both levels; drop 1.87% VDD and 1.62% VSS summed at 1.25 x against 3%, fed only at the 28 bumps |
| Configuration load, readback and peak workload pass on the final netlist | Release run, `make check-final-netlist` (*own*), beside each level's own gate runs in sign-off | Spine and eight tiles as final netlists: 282-beat load, all 8 frames read back bit for bit, workload figures equal to the RTL's; 40 runs pass |
| Handed over: tile abstract and GDS, fabric GDS, bump map and grid description, IR report | Release run, `make handoff` | 22 views with a manifest in `build/handoff`; bump map, grid and IR report in `doc/integration.rst` and the specification's section 7 |

## Targets and results

The table below gives each target of the requirements against the measured
figure, all from the release run. Figures are from the sign-off command's
whole run of each level unless marked *own* (the project's own checks,
which read both levels flat).

| Target | Limit | Tile | Fabric |
|---|---|---|---|
| Fabric clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +28.4 ps, hold +4.9 ps | setup +42.3 ps, hold +5.6 ps over both clocks; flat: setup +30.4 ps, hold +4.9 ps (*own*) |
| NoC clock | 1.25 GHz | none | met in the same run (its slack items cover both clocks) |
| Length-four hop, setup | one cycle | none | +338.0 ps at SS, flat (*own*) |
| Length-one hop between tiles, hold | no miss | none | +82.8 ps at FF, flat (*own*) |
| Stream throughput, in and out | at least 995 a 1,000 cycles | 1000, 1000 (bench) | same bench |
| Whole configuration | at most 400 beats | 282 (bench) | same bench; 282 on the final netlists (*own*) |
| Stream beat to row 0 | at most 8 cycles | 7, derived at the ports (bench) | same bench (*own* check: 7) |
| Static IR drop per rail | 1.0% tile, 1.4% fabric at workload power; 3% summed at 1.25 x | 0.45% VDD, 0.44% VSS at 6.84 mW | 1.05% VDD, 0.85% VSS at 69.7 mW; summed at 1.25 x: 1.87% VDD, 1.62% VSS (*own*) |
| `fabric_clk` insertion | 600 ps | 153 ps inside the tile | 370.2 ps at SS and 264.2 ps at FF to the latest register, flat (*own*) |
| `noc_clk` insertion | 350 ps | none | 132.2 ps at SS, 88.3 ps at FF, flat (*own*) |
| `fabric_clk` skew, all tiles and spine | 100 ps | 11 ps | 30.2 ps, flat (*own*) |
| Hold buffers | under 8% of cell area | 1.89% | 1.64% (*own*) |
| SLVT cells | at most 25% | 7.43% | 11.95% (*own*) |
| Tile utilization | 52% | 52.2% routed | none |
| Channels between tiles | at most 10 um | none | 8.19 um (*own*) |
| Outline (goals at RTL freeze) | tile 7,100 um2, fabric 80,000 um2 | 83.97 um square, 7,051 um2 | 368.514 um by 214.464 um, 79,033 um2 |
| Cells (estimates, not limits) | tile 22,000; top 11,000 of its own; about 187,000 placed in all | 20,482 synthesized, 23,499 placed | 15,894 synthesized and 24,952 placed of its own; 179,750 synthesized and 212,944 placed in all |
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
levels, and runs the four-state reset check on the RTL and both synthesized
netlists. On a clean checkout of commit `76d464e` it took 15 minutes. Other targets:

| Target | Result |
|---|---|
| `make LEVEL=tile ci-flow` | Tile synthesis, floorplan, placement, equivalence and floorplan check |
| `make tile-route`, `make tile-views` | Routed tile, GDS, LEF, Liberty and SPEF of each corner, resolved SDC |
| `make fabric-place`, `make fabric-route` | The fabric with the tile's views |
| `make fabric-layout` | The fabric routed, with its ECO, GDS with the tiles merged, and its views |
| `make own-checks` | The project's own checks, after both levels' sign-off runs |
| `make handoff` | Every hand-off view of both levels in `build/handoff`, with a manifest |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks and the hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |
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
| `tb/` | Self-checking top-level testbench, and the monitor of the final-netlist runs |
| `model/` | Python reference model and test-case generator |
| `tests/cases/` | Generated test cases (frames, input beats, expected results) |
| `tests/faults/` | Deliberate faults that the bench must catch |
| `constraints/` | Constraints of each level by mode |
| `flow/` | Flow settings, hooks and floorplan generation of each level |
| `scripts/` | Floorplan checks, bump map and the project's own sign-off scripts |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `views/fabric/` | The fabric's LEF and Liberty views, generated by `make fabric-views` |
| `runs/` | Run table and records |
| `tools/` | Everything that names the team's tools |
| `doc/` | Specification, interface, review and integration notes |
