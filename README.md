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

![Routed tile](doc/images/tile_routed.png)

![Routed fabric](doc/images/fabric_routed.png)

The specification is in `doc/specification.rst`, the ports and every rule
seen at them in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, and the notes for the accelerator's top-level
owner in `doc/integration.rst`.

## Status

The RTL is frozen at `LUTS_PER_CLUSTER` = 6: the tile synthesizes to
20,482 cells and routes to 23,499 placed cells on an 83.97 um square die
(7,051 um2); the fabric's own logic synthesizes to 15,894 cells (the
sign-off command's count) and routes to 24,952 placed cells of its own,
and its die is 368.514 um by 214.464 um (79,033 um2). After the freeze an
RTL change needs a reason from a report, a review or a failing test; one
was made since, C2 in the review table (the four-state reset check failed
on the synthesized netlists).

Fabric figures below come from the layout and whole sign-off run of
commit `0114343` and the project's own checks on them; tile figures from
the whole sign-off run of the tile's layout of commit `f806727`, which is
unchanged since. The run table and report excerpts are in `runs/runs.rst`.

| Part | State |
|---|---|
| Specification, interface, review table (R1 to R10, S1 to S6, C1, C2) | Closed |
| Reference model and generated cases | Closed |
| RTL of both levels | Frozen; C2 after the freeze |
| Testbench, 11 runs | All pass on RTL and on both levels' netlists |
| Mutants | Fabric 28 of 30 and 19 of 20 control; tile 28 of 30 and 20 of 20 (bench and mutant runs of both levels with 48 random configurations, commit `4f0c802`; survivors listed below) |
| Coverage | 100% of lines, 98.6% of branches (fabric run); in CI |
| Deliberate faults of R1, R2, R3, R5, R6, R7 | Each fails its bench run, as the fabric's `faults` check |
| Tile layout and sign-off | **SIGNOFF PASS** (26 checks pass, the rest not applicable), whole run on commit `f806727`'s layout |
| Fabric layout | Routed clean (0 router violations), ECO by threshold swaps, GDS with the tiles merged, views |
| Fabric sign-off | **SIGNOFF PASS** (30 checks pass; frozen, antenna, rebuilt and record not applicable), whole run on commit `0114343`, figures recorded |
| Project's own checks | All nine pass: hold area, SLVT, utilization and channels, IR sum, flat clock, flat timing, scan shift, four-state reset, latency |

Open items, with their figures, are listed in `signoff/pending`: only the
locked plan sizes, which are twice the requirements' estimates, so the
size check is looser than the requirements. Known weaknesses that no check
fails:

- Every turn of the switch pattern keeps the track index modulo 4, so the
  routing falls into four planes joined only through the clusters
  (Specification, 2.2).
- Surviving mutants: the bypass enable of two switch-box drivers in each
  level's draw (inverted, or stuck at 1), which no bench run detects, and
  in the fabric the port term of the reset handshake's acknowledge (stuck
  at 1), which is redundant in two-state simulation since clearing is
  already held low while the port is low. Raising the random
  configurations from 36 to 48 caught one more tile mutant and none of
  these; no test aimed at them was written.
- The fabric's row-0 centre pin row is the hard place of its routing: four
  of the eleven fabric layouts from F5 to F15 left faults there, on the way
  to the track blockages, the buffers at the spine's top and the routing
  order of their nets. A change of netlist or repair may need them tuned
  again.
- The fabric's worst setup path at SS is a row-1 readback path, which the
  flow's extraction read about 10 ps better than the sign-off command's;
  the final-stage ECO keeps 25 ps of margin for it.
- The tile's hold margin at FF is +4.9 ps, and flat hold inside the fabric
  +4.9 ps.
- The flat checks run in the router's timer and were not compared with
  OpenSTA.

## Targets and results

The table below gives each target of the requirements against the measured
figure. Tile and fabric figures are from the sign-off command's whole run
of each level unless marked *own* (the project's own checks, `make
own-checks`, which read both levels flat).

| Target | Limit | Tile | Fabric |
|---|---|---|---|
| Fabric clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +28.4 ps, hold +4.9 ps | setup +42.3 ps, hold +5.6 ps over both clocks; flat: setup +30.4 ps, hold +4.9 ps (*own*) |
| NoC clock | 1.25 GHz | none | met in the same run (its slack items cover both clocks) |
| Worst length-four hop (R8) | met | none | +338.0 ps at SS, flat (*own*) |
| Stream throughput, in and out | at least 995 a 1,000 cycles | 1000, 1000 (bench) | same bench |
| Whole configuration | at most 400 beats | 282 (bench) | same bench |
| Stream beat to row 0 | at most 8 cycles | 7, derived at the ports (bench) | same bench (*own* check: 7) |
| Static IR drop per rail | 1.0% tile, 1.4% fabric at workload power; 3% summed at 1.25 x | 0.45% VDD, 0.44% VSS | 1.00% VDD, 0.79% VSS at 69.7 mW; summed at 1.25 x: 1.81% VDD, 1.54% VSS (*own*) |
| `fabric_clk` insertion | 600 ps | 153 ps inside the tile | 370.2 ps to the latest register, flat (*own*) |
| `noc_clk` insertion | 350 ps | none | 132.2 ps, flat (*own*) |
| `fabric_clk` skew, all tiles and spine | 100 ps | 11 ps | 30.2 ps, flat (*own*) |
| Hold buffers | under 8% of cell area | 1.89% | 1.64% (*own*) |
| SLVT cells | at most 25% | 7.43% | 11.95% (*own*) |
| Tile utilization | 52% | 52.2% routed | none |
| Channels between tiles | at most 10 um | none | 8.19 um (*own*) |
| DRC, LVS | no error beyond a stock block's | clean | clean, tiles merged; 0 router violations |

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, regenerates the test cases and
compares them with the committed ones, runs the sign-off command's function
checks (lock, design, bench, mutants) at both levels, takes the tile through
synthesis and global placement with its equivalence proof and floorplan
check, synthesizes the fabric, runs the early constraint checks of both
levels, and runs the four-state reset check on the RTL and both synthesized
netlists. On a clean checkout here it took 12 minutes 23 seconds (commit
`4f0c802`). Other targets:

| Target | Result |
|---|---|
| `make LEVEL=tile ci-flow` | Tile synthesis, floorplan, placement, equivalence and floorplan check |
| `make tile-route`, `make tile-views` | Routed tile, GDS, LEF and Liberty of each corner |
| `make fabric-place`, `make fabric-route` | The fabric with the tile's views |
| `make fabric-layout` | The fabric routed, with its ECO, GDS with the tiles merged, LEF, Liberty of each corner, netlist and SDC |
| `make own-checks` | The project's own checks, after both levels' sign-off runs |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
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
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and test-case generator |
| `tests/cases/` | Generated test cases (frames, input beats, expected results) |
| `tests/faults/` | Deliberate faults that the bench must catch |
| `constraints/` | Constraints of each level by mode |
| `flow/` | Flow settings, hooks and floorplan generation of each level |
| `scripts/` | Floorplan checks, bump map and the project's own sign-off scripts |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `runs/` | Run table and records |
| `tools/` | Everything that names the team's tools |
| `doc/` | Specification, interface, review and integration notes |
