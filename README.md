# dombra-TG edge timing generator

dombra-TG is the digital core of a tester timing ASIC on IHP SG13G2. It takes
four vector streams from a pattern sequencer, looks up each vector's timing
set in 18 SRAM tables and releases edge events to 32 vernier delay lines at
its south edge, at 150 MHz at the slow corner (1.08 V, 125 C). Four hardened
tiles (`tg_tile`, one channel group of eight channels each, 632.16 x
1137.78 um) stand in a row
along the south edge, and the top (`tg_top`) holds the link FIFOs, the table
macros along the north edge, the clock trunk and the status logic.

![Routed top: tiles in the south row, 18 table macros rotated in the north row, the strip between them](doc/images/tg_top_final.png)

The pictures are reduced copies of the flow's own (`make doc-images`).

The specification is [doc/spec.rst](doc/spec.rst), the ports, packets and
status registers are in [doc/interface.rst](doc/interface.rst), and the
design review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Release 1.1 brings the tile to the specification's planned 0.7 mm2 with the
same function, ports and targets (specification, Area). Each figure names
the run record in [runs/](runs/) or the bench run that made it, and release
1.0.1's figures stand beside release 1.1's. Release 1.1's RTL is frozen at
commit 4b5f0b5 (specification, Floorplan, Outline at RTL freeze), and its
layout figures rest on run `release_1_1`; release 1.0.1's rest on
`release_1_0_1` and the runs named there, on its RTL of commit d6e633f.

| target | limit | release 1.0.1 | release 1.1 |
|---|---|---|---|
| tile outline | 68% of the tile's rows (within a point); die at most 720,000 um2 (goal of release 1.1) | 632.16 x 1304.10 um, 824,400 um2, 67.4% routed (`targets_2`) | 632.16 x 1137.78 um, 719,259 um2, 68.0% routed (`tile_area_2`) |
| die outline | roughly square, the top at 62% (within a point); die at most 5,850,000 um2 (goal of release 1.1) | 2663.52 x 2358.72 um, 6,282,498 um2, 62.6% routed (`top_strip_2`) | 2663.52 x 2154.60 um, 5,738,820 um2, 61.2% routed (`top_area_1`) |
| flops and cells at synthesis | ceilings 50,000 / 48,000 cells | tile 4,310 flops, 28,875 cells; top 19,167 cells | tile 3,550 flops, 27,183 cells; top 18,342 cells |
| clock, slow corner | 150 MHz (6.666 ns) | tile setup +0.244 ns, hold +0.111 ns; top setup +0.795 ns, hold +0.048 ns (sign-off); flat over both levels, all three modes and both corners, setup +0.348 ns, hold +0.044 ns | tile setup +0.205 ns, hold +0.115 ns; top setup +0.561 ns, hold +0.052 ns (sign-off); flat setup +0.264 ns, hold +0.043 ns (`release_1_1`) |
| scan capture cycle | one pulse on one clock at 40 ns (specification, Scan, Capture) | flat setup +2.656 ns, hold +0.065 ns | flat setup +1.896 ns, hold +0.053 ns |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** on both levels under the release bars (`release_1_0_1`) | **SIGNOFF PASS** on both levels under the release bars (`release_1_1`) |
| tclk insertion delay, skew | at most 5.1 ns and 0.8 ns block-wide | 2.77 ns and 0.40 ns slow, 1.18 ns and 0.17 ns fast | 2.72 ns and 0.39 ns slow, 1.15 ns and 0.16 ns fast |
| edge outputs, port to pin | at most 3.77 ns (specification) | 3.59 ns slow, 1.50 ns fast | 3.60 ns slow, 1.48 ns fast, all 1,408 pins |
| hold buffers | under 2% of cell area | top 1.26%, block 0.29% | top 1.66%, block 0.38%, tile none |
| static IR drop | 1.5% per level | tile 0.11% VDD, 0.09% VSS; top 0.19% on both | tile 0.12% VDD, 0.08% VSS; top 0.21% VDD, 0.17% VSS |
| DRC, LVS, antennas | clean | clean | clean at both levels, all 862 DRC rules |
| supply pins at the edges | a TopMetal2 chip strap meets every supply strap from the west and east edges on the abstract | all 63 straps from both edges | all 58 straps from both edges (`make check-strap-access`) |
| channels between tiles | at most 25 um | 20 um | 20 um |
| vector interval, edges per clock, latency | at most 2.0 clocks, at least 4, at most 12 | 2.0, 4, 10 (bench `workload`) | 2.0, 4, 10 (bench `workload`) |
| co-prime run | 40,000 clocks edge for edge | passes (bench `coprime`) | passes (bench `coprime`) |
| tile against release 1.0.1 | every tile port in every clock | | 6 million clocks, no difference (`make check-tile-lockstep`) |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 18 of 20; top 29 of 30, 19 of 20 with the probe bench, 27 of 30, 18 of 20 by the design's own bench | tile 30 of 30, 18 of 20, survivor 103 proved equal to the RTL; top 29 of 30, 19 of 20 with the probe bench, 27 of 30, 18 of 20 by the design's own bench, both survivors proved equal (`mutants_4`) |
| coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | 99.6% of lines, 99.5% of branches |
| timing views against the layout | within 20 ps or 1% at every interface | within 2.6 ps | within 2.7 ps at both corners (`make check-models`) |
| scan chains | 32 chains, each within five flops of its clock's even share | tclk 786 to 791 flops, lclk 540 to 541 | tclk 641 to 642 flops (share 641.1), lclk 540 to 541 (share 540.6) |

## Releases

| release | commit | what it brought |
|---|---|---|
| 1.0 | c72d59e | the block at the specification's first outline, signed off (`release_1_0`) |
| 1.0.1 | 3261453 | supply straps out to the top's edges, the scan capture mode, the tile's views in the hand-off set (`release_1_0_1`) |
| 1.1 | 49aa7da | the tile at 0.72 mm2 and the die at 5.74 mm2, with the same function and targets (`release_1_1`) |

Each release is rebuilt from its own commit: check it out in a fresh
clone and run `make release` (44 minutes for release 1.1 on this machine), which builds both levels from the RTL with an
empty build folder, runs the sign-off command under its release bars and
every own check, and writes the hand-off set with its MANIFEST in
`build/handoff`; `sha256sum -c MANIFEST` checks a received copy. Release
1.1's own `make release` also rebuilds release 1.0's top from its commit
and checks its abstract against the strap check. The repository keeps no
tags.

Release 1.1 changes, against release 1.0.1:

- The tile's even channels write their event queues one clock early from
  the adder's sum register and allocate against the entries that stay
  after that clock's releases, so the wait registers go. The free ranks are
  built in the insertion clock, an entry releases when its release clock
  equals the number of this clock, and only the odd channels' enables are
  held for the adders' second clock. The tile goes from 4,310 to 3,550
  flops and behaves the same at every port in every clock, which a lockstep
  run against release 1.0.1's tile checks (`tile_area_2`).
- The tile has one site of margin at its west and east edges instead of
  3.84 um, 299 rows, and a buffer of its own on every switching port.
- The top's strip registers, which only split the wire from the capture
  registers to the tiles, are gone, and the tile's read request waits one
  register in the slice instead, so the latency is unchanged. The strip is
  192 um, and area recovery after the clock tree makes the top's size the
  same in every run (`top_area_1`).
- The frozen check against release 1.0's top belongs to release 1.0.1 and
  stays with its commit.
- Open: the edge-output rule rests on 2.7 ns for the vernier's setup, which
  chip integration has to confirm. The pop survivor's proof over the whole
  tile is still undecided.

## Status

Both levels pass every check of the sign-off command at release 1.1's
outline, in the functional, shift and capture modes at the slow and fast
corners, with DRC, LVS, antennas, IR drop, gate-level simulation, coverage
and mutants, and both die-area goals: the tile's 719,259 um2 against at
most 720,000 and the die's 5,738,820 um2 against at most 5,850,000, under
the release bars (`release_1_1`). Nothing stands open in
[signoff/pending](signoff/pending). The project's own checks pass on the
same layout: flat timing across both levels, the clock, edge-output,
hold-buffer, utilization and channel targets, the timing views against the
layout, the supply straps' access on the abstract, the four-state reset
simulation, the scan shift simulation through all 32 chains, the
equivalence proofs of both levels, the tile lockstep against release
1.0.1, the mutant and link reset proofs and the link reset rule in the
probe bench.

Margins against release 1.0.1: flat setup is +0.264 ns against +0.348 ns,
and the worst path now runs inside a tile, through an odd channel's
collision compare, the rank tree that release 1.1 builds in the insertion
clock and the overflow count; flat hold is +0.043 ns against +0.044 ns.
The top's own setup slack went from +0.795 ns to +0.561 ns, most of it to
the area recovery after its clock tree (`top_area_1`).

Both levels run an ECO stage between detailed routing and the final stage
(`eco_1`), which changed nothing on either level of release 1.1.

The edge-output rule rests on 2.7 ns for the vernier's setup, which chip
integration has still to give.

The chip-top owner's notes are in [doc/integration.rst](doc/integration.rst).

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
the tile lockstep against release 1.0.1 (and its bad case), the mutant
and link reset proofs, the link reset rule in the probe bench (and its bad
case), the tile from synthesis to GDS with its floorplan check, early sign-off,
scan shift simulation and equivalence proof, the top from synthesis to GDS
with its floorplan check, early sign-off, scan shift simulation (and its
bad case) and equivalence proof, each level through its ECO stage, flat
timing in all three modes and the targets across both levels, the top's
timing views against its layout (and a bad view), the supply straps' access
on the top's abstract (and a bad abstract), and the hand-off scripts on
faulty layouts. It
ends with a line
`ci: N passed, M failed`.

| target | what it builds |
|---|---|
| `make tile-place`, `make tile-final tile-views` | the tile to placement, then to GDS and its LEF and Liberty views |
| `make top-place`, `make top-final` | the top to placement, then to GDS, with the routed tile's views |
| `make check-flat-timing`, `make check-targets` | flat timing of both levels, and the targets that sign-off does not measure |
| `make tile-check`, `make top-check` | floorplan and scan targets of the placed levels |
| `make check-reset-x`, `check-scan-tile`, `check-scan-top`, `check-equiv-tile` | the project's own checks |
| `make check-mutant-proofs` | the two mutants that no bench can see, proved equal to the RTL in functional mode, the link reset rule that one of them needs, proved from the reset pins, and each proof with its input rule dropped, which must fail |
| `make check-link-reset-rule`, `make check-link-reset-rule-case` | the link reset rule's assertions in the probe bench on runs with link resets, and on a forced one-clock link reset, which must fail |
| `make check-tile-lockstep`, `make check-tile-lockstep-case` | the tile against release 1.0.1's tile on one random stimulus, every output port in every clock, at `CHANNELS` 8 (three seeds), 4, 5 and 7, and the same on a tile whose even channels count their events a clock early, which must fail |
| `make check-strap-access`, `make check-strap-access-case` | every supply strap of the top's abstract reached on TopMetal2 from both edges, and the same check on an abstract with a blanket TopMetal2 obstruction, which must fail |
| `make bench-channels4` | the bench at `CHANNELS = 4` |
| `make tile-signoff` | a full sign-off run of the tile |
| `make signoff` | both levels from source to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty per corner, netlists, SPEF, the SDC of each mode resolved on the routed top, pin order, scan description, specification, interface, integration notes and model, with a MANIFEST |
| `make tile-eco`, `make top-eco` | the ECO stage on each level's routed database, with its report in `reports/5_3_eco.txt` |
| `make tile-area` | the routed tile's cells by unit, by class and by master, in `build/tg_tile/reports/6_final_area_account.txt` |
| `make check-models`, `make check-models-case` | the top's timing views against flat timing of the routed levels, and the same check on a bad view |
| `make handoff-cases` | the pin order and scan description scripts on faulty layouts |
| `make release` | `make signoff` under the sign-off command's release bars, release 1.0 rebuilt from its commit with its abstract failing the strap check, then `make handoff` |

`build/` holds every result and is not committed. Open items of the
sign-off stand in [signoff/pending](signoff/pending), and run records in
[runs/](runs/).
