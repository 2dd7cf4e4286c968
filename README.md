# dombra-TG edge timing generator

dombra-TG is the digital core of a tester timing ASIC on IHP SG13G2. It takes
four vector streams from a pattern sequencer, looks up each vector's timing
set in 18 SRAM tables and releases edge events to 32 vernier delay lines at
its south edge, at 150 MHz at the slow corner (1.08 V, 125 C). Four hardened
tiles (`tg_tile`, one channel group of eight channels each) stand in a row
along the south edge, and the top (`tg_top`) holds the link FIFOs, the table
macros along the north edge, the clock trunk and the status logic.

![Placed top: tiles in the south row, 18 table macros rotated in the north row, the strip between them](doc/images/tg_top_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, packets and
status registers are in [doc/interface.rst](doc/interface.rst), and the
design review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
