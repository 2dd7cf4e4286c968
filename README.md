# dombra-TG edge timing generator

dombra-TG is the digital core of a tester timing ASIC on IHP SG13G2. It takes
four vector streams from a pattern sequencer, looks up each vector's timing
set in 18 SRAM tables and releases edge events to 32 vernier delay lines at
its south edge, at 150 MHz at the slow corner (1.08 V, 125 C). Four hardened
tiles (`tg_tile`, one channel group of eight channels each) stand in a row
along the south edge, and the top (`tg_top`) holds the link FIFOs, the table
macros along the north edge, the clock trunk and the status logic.

![Placed top: tiles in the south row, 18 table macros rotated in the north row, the strip between them](doc/images/tg_top_place.png)

The pictures are reduced copies of the flow's own (`make doc-images`).

The specification is [doc/spec.rst](doc/spec.rst), the ports, packets and
status registers are in [doc/interface.rst](doc/interface.rst), and the
design review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named in brackets, all on the RTL and flow of
this commit's parent line (records in [runs/](runs/)); "not yet" marks a
target that no run has measured.

| target | limit | tile | top |
|---|---|---|---|
| clock, slow corner | 150 MHz (6.666 ns) | met, setup +0.397 ns, hold +0.109 ns, routed (sign-off, `tile_signoff_2`) | met at placement, WNS 0, worst +0.257 ns (`top_place_1`); not yet routed |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** (`tile_signoff_2`) | not yet run in full |
| cells at first synthesis | estimate 25,000 / 24,000, ceiling 50,000 / 48,000 | 28,831 (`tile_channels`) | 19,189 |
| channels per tile | 8 planned, 4 to 8 accepted | 8 (decision in the specification) | 32 in all |
| utilization | 68% tiles, 62% top | 67.7% placed, 69.4% routed | 56.9% placed |
| tclk insertion delay, skew | at most 5.1 ns and 0.8 ns block-wide | tile alone 1.07 to 1.25 ns, skew 0.18 ns (slow) | not yet |
| hold buffers | under 2% of cell area | 0% (`tile_route_1`) | not yet |
| static IR drop | 1.5% per level | 0.09% (`tile_signoff_2`) | not yet |
| DRC, LVS, antennas | clean | clean (`tile_signoff_2`) | not yet |
| vector interval | at most 2.0 clocks | 2.0 (bench `workload`) | |
| edges per channel per clock | at least 4 | 4 (bench `workload`) | |
| FIFO head to offset-zero edge | at most 12 clocks | 10, for every edge (bench `workload`) | |
| co-prime run | 40,000 clocks edge for edge | passes (bench `coprime`) | |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (top bench) | |
| coverage | 90% of lines and branches | passes (both levels' sign-off) | |
| scan chains | 32 chains | 6 per tile of 717 flops | 5 lclk of 541, 3 tclk of 1,368 (open) |

## Status

The tile is signed off. The top is placed on the designed floorplan with
no negative slack at the slow corner and passes early sign-off, and its
clock trees and routing are in progress. The testbench passes all twelve
runs against the reference model, and CI runs the mutant and coverage
checks. Open items, each with its figure, stand in
[signoff/pending](signoff/pending): the top's tclk scan chains are longer
than the flow's limit, and the edge-output path from the tclk port to the
edge pins is not yet checked flat (a tile trial exceeds its share, see
`runs/tile_edge_1.rst`). The RTL is not frozen and the outline is not
fixed.

## Tools

The project needs the `signoff` command, which is its sign-off: only
`SIGNOFF PASS` signs a level off. Synthesis, placement and routing,
simulation and equivalence use the team's tools, which [tools/](tools/)
names with their versions and the step each one runs
([tools/README.rst](tools/README.rst)). OpenROAD draws the layout pictures,
KLayout merges the GDS, and the sign-off command runs its own open tools.
The IHP SG13G2 kit and the OpenROAD flow platform are read where they are
installed (`$PDK_ROOT`, `$FLOW_HOME`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the top, the
configuration smoke run at `CHANNELS = 4`, the four-state reset simulation,
the tile from synthesis to GDS with its floorplan check, early sign-off,
scan shift simulation and equivalence proof, and the top through placement
with its floorplan check, early sign-off and scan shift simulation. It ends
with a line `ci: N passed, M failed`.

| target | what it builds |
|---|---|
| `make tile-place`, `make tile-final tile-views` | the tile to placement, then to GDS and its LEF and Liberty views |
| `make top-place` | the top to placement, with the routed tile's views |
| `make tile-check`, `make top-check` | floorplan and scan targets of the placed levels |
| `make check-reset-x`, `check-scan-tile`, `check-scan-top`, `check-equiv-tile` | the project's own checks |
| `make bench-channels4` | the bench at `CHANNELS = 4` |
| `make tile-signoff` | a full sign-off run of the tile |

`build/` holds every result and is not committed. Open items of the
sign-off stand in [signoff/pending](signoff/pending), and run records in
[runs/](runs/).
