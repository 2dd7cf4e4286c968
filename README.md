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
made it. The RTL is frozen at commit d6e633f (see the specification,
Floorplan, Outline at RTL freeze), and every run below was made on it.

| target | limit | tile | top |
|---|---|---|---|
| outline at RTL freeze | roughly square, 68% tiles, 62% top | 632.16 x 1304.10 um, 67.4% routed (`targets_2`) | 2663.52 x 2449.44 um (6.52 mm2), 55.1% routed (`top_drc_1`, `top_strip_1`) |
| clock, slow corner | 150 MHz (6.666 ns) | met, setup +0.244 ns, hold +0.111 ns (sign-off, `tile_signoff_3`) | met, setup +0.495 ns, hold +0.049 ns (sign-off, `top_signoff_2`); flat across both levels, both corners and both modes, worst setup +0.348 ns and hold +0.041 ns |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** (`tile_signoff_3`) | **SIGNOFF PASS** (`top_signoff_2`) |
| cells at first synthesis | estimate 25,000 / 24,000, ceiling 50,000 / 48,000 | 28,875 | 19,167 |
| channels per tile | 8 planned, 4 to 8 accepted | 8 (decision in the specification) | 32 in all |
| tclk insertion delay, skew | at most 5.1 ns and 0.8 ns block-wide | | 2.71 ns and 0.44 ns slow, 1.16 ns and 0.18 ns fast, over every flop and macro clock pin (flat, `top_signoff_2`) |
| edge outputs, port to pin | at most 3.77 ns (specification) | | 3.54 ns slow, 1.48 ns fast, all 1,408 pins (flat, `top_signoff_2`) |
| hold buffers | under 2% of cell area | 0% | 1.09% of the top, 0.26% block-wide (`top_signoff_2`) |
| static IR drop | 1.5% per level | 0.11% VDD, 0.09% VSS (`tile_signoff_3`) | 0.24% VDD, 0.22% VSS (`top_signoff_2`) |
| DRC, LVS, antennas | clean | clean (`tile_signoff_3`) | clean, 862 DRC rules (`top_signoff_2`; NW.b1 fixed in `top_drc_1`) |
| vector interval | at most 2.0 clocks | 2.0 (bench `workload`) | |
| edges per channel per clock | at least 4 | 4 (bench `workload`) | |
| FIFO head to offset-zero edge | at most 12 clocks | 10, for every edge (bench `workload`) | |
| co-prime run | 40,000 clocks edge for edge | passes (bench `coprime`) | |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (`signoff_all_1`; survivors in `mutants_1`) | 27 of 30, 18 of 20 (`top_signoff_2`, `signoff_all_1`) |
| coverage | 90% of lines and branches | passes (`tile_signoff_3`) | 99.6% of lines, 99.5% of branches over the whole RTL (`top_signoff_2`) |
| scan chains | 32 chains, about 600 flops each in the plan | 6 per tile of 718 to 719 flops, each run on through the top | every tclk chain 786 to 791 flops, every lclk chain 540 to 541, the even share (`scan_balance_1`); over the plan's 600 (open) |

## Status

Both levels are signed off: the sign-off command gives `SIGNOFF PASS` on
the tile (`tile_signoff_3`) and on the top with the four tiles inside
(`top_signoff_2`), in both modes at the slow and fast corners, with DRC,
LVS, antennas, IR drop, gate-level simulation, coverage and mutants. The
project's own checks pass on the same layout: flat timing across both
levels, the clock, edge-output, hold-buffer, utilization and channel
targets, the four-state reset simulation, the scan shift simulation through
all 32 chains and the equivalence proofs of both levels. `make signoff` on
a clean checkout of commit a9e15ab rebuilt everything and ended with
"signed off: every level and check passed" (`signoff_all_1`).

The RTL is frozen at commit d6e633f, and the outline rests on it: tiles of
632.16 x 1304.10 um and a die of 2663.52 x 2449.44 um (specification,
Floorplan, Outline at RTL freeze). A later RTL change needs a reason from a
report, a review or a failing test.

The top is not signed off at its outline: the sign-off goal on the die
area (at most 6,400,000 um2, the routed top at 62% of its rows) fails at
6,524,132 um2, and stands open in [signoff/pending](signoff/pending).

One more item stays open there: the scan chains
hold up to 791 flops against the plan's figure of about 600, which 32
ports cannot reach with about 24,000 flops. The edge-output rule rests on
2.7 ns for the vernier's setup, which chip integration has still to give.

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
with its floorplan check, early sign-off, scan shift simulation (and its
bad case) and equivalence proof, and flat timing and the targets across
both levels. It ends with a line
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
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty per corner, netlists, SPEF, the SDC of each mode resolved on the routed top, specification and model, with a MANIFEST |

`build/` holds every result and is not committed. Open items of the
sign-off stand in [signoff/pending](signoff/pending), and run records in
[runs/](runs/).
