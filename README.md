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

The specification is in `doc/specification.rst`, the ports and every rule
seen at them in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`.

## Status

The RTL is frozen at `LUTS_PER_CLUSTER` = 6: the tile synthesizes to
20,482 cells (2,934 um2) and routes to 23,459 placed cells on an 85.05 um
square die (7,051 um2 at the sign-off command's count); the fabric's own
logic synthesizes to about 17,000 cells, and its die is 372.5 um by
204.5 um (76,163 um2). After the freeze an RTL change needs a reason from
a report, a review or a failing test.

The table below gives the state of each part. Tile and bench figures
come from runs of commit `a641a8d`; the fabric's layout figures come from
its first routed run, made with the flow of commit `c6f2561`.

| Part | State |
|---|---|
| Specification, interface, review table (R1 to R10, S1 to S6, C1) | Closed |
| Reference model and generated cases | Closed |
| RTL of both levels | Frozen |
| Testbench, 11 runs, 4.5 s together | All pass on RTL and on the tile's netlists |
| Mutants | Fabric 28 of 30 and 20 of 20; tile 27 of 30 and 20 of 20 |
| Coverage | 100% of lines, 98.6% of branches |
| Deliberate faults of R1, R2, R3, R5, R6, R7 | Each fails its bench run |
| Tile layout and sign-off | **SIGNOFF PASS** (27 checks pass, the rest not applicable), whole run on commit `a641a8d` |
| Fabric layout | Placed, clock tree built and routed once: global routing left 1,679 overflowed edges and detailed routing 34 violations, so the layout is not clean; a scripted repair of the routed database was in progress |
| Fabric sign-off | Not run: **the fabric is not signed off** |
| Project's own checks | Written and seen to fail on bad input; tile figures pass; fabric figures wait for its layout; four-state reset check fails on the netlists |

Open items, with their figures, are listed in `signoff/pending`. Known
weaknesses that no check fails: every turn of the switch pattern keeps the
track index modulo 4, so the routing falls into four planes joined only
through the clusters (Specification, 2.2); and the locked limits give plan
sizes twice the requirements' estimates, so the size check is looser than
the requirements (listed in `signoff/pending`).

## Targets and results

The table below gives each target of the requirements against the measured
figure. Tile figures are from the sign-off command's whole run of the tile,
which gave SIGNOFF PASS;
fabric figures marked *flow* are the layout flow's own reports of its
first routed run, not signed off.

| Target | Limit | Tile | Fabric |
|---|---|---|---|
| Fabric clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +14.4 ps, hold +5.5 ps | setup +46 ps, hold +6.9 ps after routing (*flow*) |
| NoC clock | 1.25 GHz | none | setup +80 ps, hold +5.6 ps after routing (*flow*) |
| Stream throughput, in and out | at least 995 a 1,000 cycles | 1000, 1000 (bench) | same bench |
| Whole configuration | at most 400 beats | 282 (bench) | same bench |
| Stream beat to row 0 | at most 8 cycles | 7, derived at the ports (bench) | same bench |
| Static IR drop, 1.25 x peak, per rail | 3% (shares 1.0% tile, 1.4% fabric) | 0.54% VDD, 0.57% VSS at workload power | not run |
| `fabric_clk` insertion | 600 ps | 153 ps inside the tile | 408 ps to the spine's registers after routing (*flow*) |
| `noc_clk` insertion | 350 ps | none | 136 ps after routing (*flow*) |
| `fabric_clk` skew, all tiles and spine | 100 ps | 10 ps | 72 ps among the spine's registers after routing (*flow*); flat not run |
| Hold buffers | under 8% of cell area | 1.76% | 2.72% after routing (*flow*) |
| SLVT cells | at most 25% | 5.4% | 12.2% after routing (*flow*) |
| Tile utilization | 52% | 52.2% routed | none |
| Channels between tiles | at most 10 um | none | 8.19 um |
| DRC, LVS | no error beyond a stock block's | clean | 34 router violations; deck not run |

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, regenerates the test cases and
compares them with the committed ones, runs the sign-off command's function
checks (lock, design, bench, mutants) at both levels, takes the tile through
synthesis and global placement with its equivalence proof and floorplan
check, synthesizes the fabric, and runs the early constraint checks of both
levels. Other targets:

| Target | Result |
|---|---|
| `make LEVEL=tile ci-flow` | Tile synthesis, floorplan, placement, equivalence and floorplan check |
| `make tile-route`, `make tile-views` | Routed tile, GDS, LEF and Liberty of each corner |
| `make fabric-place`, `make fabric-route` | The fabric with the tile's views |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |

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
