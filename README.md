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
Floorplan, Outline at RTL freeze), and every run below was made on it. The
layout figures of both levels rest on release 1.0.1, commit 3261453 (`release_1_0_1`),
whose layout differs from release 1.0's only in the top's TopMetal2 supply
straps (`top_straps_1`), so the figures of earlier runs on the same layout
still stand.

| target | limit | tile | top |
|---|---|---|---|
| outline at RTL freeze | roughly square, 68% tiles, 62% top (within a point), die at most 6.4 mm2 | 632.16 x 1304.10 um, 67.4% routed (`targets_2`) | 2663.52 x 2358.72 um (6.28 mm2), 62.6% routed (`top_strip_2`) |
| clock, slow corner | 150 MHz (6.666 ns) | met, setup +0.244 ns, hold +0.111 ns (sign-off, `release_1_0_1`) | met, setup +0.795 ns, hold +0.048 ns (sign-off, `release_1_0_1`); flat across both levels, both corners and all three modes, worst setup +0.348 ns and hold +0.044 ns (`release_1_0_1`) |
| scan capture cycle | one pulse on one clock at 40 ns, timed at the slow and fast corners (specification, Scan, Capture) | setup +22.863 ns, hold +0.111 ns (sign-off, `release_1_0_1`) | setup +2.659 ns, hold +0.061 ns (sign-off); flat setup +2.656 ns, hold +0.065 ns (both `release_1_0_1`) |
| supply pins at the edges | a TopMetal2 chip strap meets every supply strap from the west and east edges on the delivered abstract | | all 63 straps from both edges; nothing changed but TopMetal2 since release 1.0 (frozen check) (`top_straps_1`, `release_1_0_1`) |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** under the release bars (`release_1_0_1`) | **SIGNOFF PASS** under the release bars (`release_1_0_1`) |
| cells at first synthesis | estimate 25,000 / 24,000, ceiling 50,000 / 48,000 | 28,875 | 19,167 |
| channels per tile | 8 planned, 4 to 8 accepted | 8 (decision in the specification) | 32 in all |
| tclk insertion delay, skew | at most 5.1 ns and 0.8 ns block-wide | | 2.77 ns and 0.40 ns slow, 1.18 ns and 0.17 ns fast, over every flop and macro clock pin (flat, `top_signoff_3`) |
| edge outputs, port to pin | at most 3.77 ns (specification) | | 3.59 ns slow, 1.50 ns fast, all 1,408 pins (flat, `top_signoff_3`) |
| hold buffers | under 2% of cell area | 0% | 1.26% of the top, 0.29% block-wide (`top_signoff_3`) |
| static IR drop | 1.5% per level | 0.11% VDD, 0.09% VSS (`tile_signoff_3`) | 0.19% VDD, 0.19% VSS (`release_1_0_1`) |
| DRC, LVS, antennas | clean | clean (`tile_signoff_3`) | clean (`release_1_0_1`), with all 862 DRC rules in a run of its own on the same layout; the stricter antenna deck clean on release 1.0's wiring (`top_signoff_3`), which is unchanged |
| vector interval | at most 2.0 clocks | 2.0 (bench `workload`) | |
| edges per channel per clock | at least 4 | 4 (bench `workload`) | |
| FIFO head to offset-zero edge | at most 12 clocks | 10, for every edge (bench `workload`) | |
| co-prime run | 40,000 clocks edge for edge | passes (bench `coprime`) | |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (`signoff_all_1`; survivors in `mutants_1`) | 29 of 30, 19 of 20 with the probe bench, the two survivors proved equal to the RTL; 27 of 30 and 18 of 20 by the design's own bench alone, which binds at a release (`mutants_2`) |
| timing views against the layout | within 20 ps or 1% at every interface | | within 2.6 ps at both corners (`top_signoff_3`; the check in `models_1`) |
| coverage | 90% of lines and branches | passes (`tile_signoff_3`) | 99.6% of lines, 99.5% of branches over the whole RTL (`top_signoff_3`) |
| scan chains | 32 chains, each within five flops of its clock's even share (specification) | 6 per tile of 718 to 719 flops, each run on through the top | every tclk chain 786 to 791 flops (share 790.5), every lclk chain 540 to 541 (share 540.6) (`top_strip_2`) |

## Release 1.0.1

Release 1.0.1 is commit 3261453. `make release` on a fresh clone of it, with
an empty build folder, rebuilt both levels from the RTL through their ECO
stages, gave `SIGNOFF PASS` on the tile and on the top under the sign-off
command's release bars, in which nothing may stand open, passed every own
check, rebuilt release 1.0's top from its commit and passed the frozen
check against it, and wrote the hand-off set with its MANIFEST
(`release_1_0_1`, which lists the checksums and what changed file by file).
It took 44 minutes.

- The top's TopMetal2 supply straps run out to its west and east edges,
  and the abstract no longer blocks TopMetal2, so a chip strap meets every
  supply pin at the edge (`make check-strap-access`). The frozen check
  shows that nothing else changed since release 1.0 (`top_straps_1`).
- The scan capture cycle is specified (one pulse on one clock at 40 ns) and
  timed at both levels as a third mode, in sign-off, flat timing, the ECO
  stage and the hand-off SDCs.
- The hand-off set holds the tile's SPEF and Liberty at each corner, and
  the integration notes say how a flat chip-level run reads them.
- The input rule of the pop survivor's proof is checked in the probe bench
  and proved from the reset pins; as read before it missed a one-clock
  tail, which the specification now states (`mutants_3`).
- Open: the edge-output rule rests on 2.7 ns for the vernier's setup, which
  chip integration has to confirm. The pop survivor's proof over the whole
  tile is still undecided.
- The hand-off set comes from `make handoff` (or `make release`) in
  `build/handoff`; `sha256sum -c MANIFEST` checks a received copy. The
  integration notes are [doc/integration.rst](doc/integration.rst). Release
  1.0 was commit c72d59e (`release_1_0`). The repository keeps no tags.

## Status

Both levels pass every check of the sign-off command on the layout at the
specification's outline, in the functional, shift and capture modes at the
slow and fast corners, with DRC, LVS, antennas, IR drop, gate-level
simulation, coverage and mutants: the tile gives `SIGNOFF PASS` with 29
checks and the top with the four tiles inside `SIGNOFF PASS` with 31,
including its die-area goal (6,282,498 um2 against at most 6,400,000),
both under the release bars (`release_1_0_1`). Nothing stands open in
[signoff/pending](signoff/pending). The project's own checks pass on the
same layout: flat timing across both levels, the clock, edge-output,
hold-buffer, utilization and channel targets, the timing views against the
layout, the supply straps' access on the abstract, the four-state reset
simulation, the scan shift simulation through all 32 chains, the
equivalence proofs of both levels, the mutant and link reset proofs and the
link reset rule in the probe bench.

The RTL is frozen at commit d6e633f, and the outline rests on it: tiles of
632.16 x 1304.10 um and a die of 2663.52 x 2358.72 um, with a strip of
232 um that puts the routed top at 62.6% of its core (specification,
Floorplan, Outline at RTL freeze; `top_strip_2`). A later RTL change needs
a reason from a report, a review or a failing test.

Both levels run an ECO stage between detailed routing and the final stage
(`eco_1`). On the top at its outline it closed a capacitance violation with
two buffers and four resized cells; on the tile it changed nothing.

The edge-output rule rests on 2.7 ns for the vernier's setup, which chip
integration has still to give. The chip-top owner's notes are in
[doc/integration.rst](doc/integration.rst).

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
the mutant and link reset proofs, the link reset rule in the probe bench
(and its bad case), the tile from synthesis to GDS with its floorplan check, early sign-off,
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
| `make release` | `make signoff` under the sign-off command's release bars, the frozen check, release 1.0's abstract failing the strap check, then `make handoff` |

`build/` holds every result and is not committed. Open items of the
sign-off stand in [signoff/pending](signoff/pending), and run records in
[runs/](runs/).
