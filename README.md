# dombra-TG edge timing generator

dombra-TG is the digital core of a tester timing ASIC on IHP SG13G2. It takes
four vector streams from a pattern sequencer, looks up each vector's timing
set in 18 SRAM tables and releases edge events to 32 vernier delay lines at
its south edge, at 150 MHz at the slow corner (1.08 V, 125 C). Four hardened
tiles (`tg_tile`, one channel group of eight channels each) stand in a row
along the south edge, and the top (`tg_top`) holds the link FIFOs, the table
macros along the north edge, the clock trunk and the status logic.

![Routed top: tiles in the south row, 18 table macros rotated in the north row, the strip between them](doc/images/tg_top_final.png)

The pictures are reduced copies of the flow's own (`make doc-images`).

The specification is [doc/spec.rst](doc/spec.rst), the ports, packets and
status registers are in [doc/interface.rst](doc/interface.rst), and the
design review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Each figure names the run record in [runs/](runs/) or the bench run that
made it. The RTL, model and bench have not changed since commit 748d19f, and
the sign-off, routing and flat runs were made on them; "not yet" marks a
target that no run has measured.

| target | limit | tile | top |
|---|---|---|---|
| clock, slow corner | 150 MHz (6.666 ns) | met, setup +0.397 ns, hold +0.109 ns, routed (sign-off, `tile_signoff_2`) | met routed, setup +0.098 ns, hold +0.025 ns (sign-off layout and timing, `top_route_1`); flat across both levels at both corners, worst setup +0.048 ns and hold +0.021 ns (`targets_1`) |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** (`tile_signoff_2`) | SIGNOFF FAIL in the first full run: 28 checks pass, LVS included; DRC has 5,126 NW.b1 markers, the crossings were not listed yet (now listed, and they pass), no recorded figures (`top_signoff_1`) |
| cells at first synthesis | estimate 25,000 / 24,000, ceiling 50,000 / 48,000 | 28,831 (`tile_channels`) | 19,189 |
| channels per tile | 8 planned, 4 to 8 accepted | 8 (decision in the specification) | 32 in all |
| utilization | 68% tiles, 62% top | 67.7% placed, 69.4% routed (open) | 55.0% routed |
| tclk insertion delay, skew | at most 5.1 ns and 0.8 ns block-wide | | 2.68 ns and 0.41 ns slow, 1.14 ns and 0.18 ns fast, over every flop and macro clock pin (flat, `targets_1`) |
| edge outputs, port to pin | at most 3.77 ns (specification) | | 4.43 ns slow, 675 of 1,408 pins over (open); 1.75 ns fast |
| hold buffers | under 2% of cell area | 0% (`tile_route_1`) | 1.20% of the top, 0.29% block-wide (`targets_1`) |
| static IR drop | 1.5% per level | 0.09% (`tile_signoff_2`) | 0.21% (`top_route_1`) |
| DRC, LVS, antennas | clean | clean (`tile_signoff_2`) | LVS and antennas clean; DRC 5,126 NW.b1 markers (open, `top_signoff_1`) |
| vector interval | at most 2.0 clocks | 2.0 (bench `workload`) | |
| edges per channel per clock | at least 4 | 4 (bench `workload`) | |
| FIFO head to offset-zero edge | at most 12 clocks | 10, for every edge (bench `workload`) | |
| co-prime run | 40,000 clocks edge for edge | passes (bench `coprime`) | |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (top bench) | |
| coverage | 90% of lines and branches | passes (both levels' sign-off) | |
| scan chains | 32 chains | 6 per tile of 717 flops | 5 lclk of 541, 3 tclk of 1,368 (open) |

## Status

The tile is signed off (`SIGNOFF PASS`). The top is routed to GDS on the
designed floorplan, meets timing flat across both levels at both corners
and in both modes, and its first full sign-off run passed 28 checks, LVS,
gate-level simulation, mutants and coverage among them. It failed on one
DRC rule (NW.b1, 5,126 markers near the top of the strip), on crossings
that were not yet listed (listed since, and a crossings run passes) and on
its missing figure record. Open items, each with its figure, stand in
[signoff/pending](signoff/pending): that DRC rule, the edge-output path from
the tclk port to the edge pins, which misses the specification's 3.77 ns at
the slow corner, the routed tile's 69.4% utilization against 68%, and the
top's tclk scan chains, which are longer than the flow's limit. The RTL is
not frozen and the outline is not fixed. The design is not signed off.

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
scan shift simulation and equivalence proof, the top from synthesis to GDS
with its floorplan check, early sign-off and scan shift simulation, and
flat timing and the targets across both levels. It ends with a line
`ci: N passed, M failed`.

| target | what it builds |
|---|---|
| `make tile-place`, `make tile-final tile-views` | the tile to placement, then to GDS and its LEF and Liberty views |
| `make top-place`, `make top-final` | the top to placement, then to GDS, with the routed tile's views |
| `make check-flat-timing`, `make check-targets` | flat timing of both levels, and the targets that sign-off does not measure |
| `make tile-check`, `make top-check` | floorplan and scan targets of the placed levels |
| `make check-reset-x`, `check-scan-tile`, `check-scan-top`, `check-equiv-tile` | the project's own checks |
| `make bench-channels4` | the bench at `CHANNELS = 4` |
| `make tile-signoff` | a full sign-off run of the tile |
| `make signoff` | both levels from source to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, specification and model, with a MANIFEST |

`build/` holds every result and is not committed. Open items of the
sign-off stand in [signoff/pending](signoff/pending), and run records in
[runs/](runs/).
