# dombra-TG edge timing generator

dombra-TG is the digital core of a tester timing ASIC on IHP SG13G2. It takes
four vector streams from a pattern sequencer, looks up each vector's timing
set in 18 SRAM tables and releases edge events to 32 vernier delay lines at
its south edge, at 150 MHz at the slow corner (1.08 V, 125 C). Four hardened
tiles (`tg_tile`, one channel group of eight channels each, 632.16 x
1137.78 um) stand in a row along the south edge, and the top (`tg_top`)
holds the link FIFOs, the table macros along the north edge, the clock
trunk, the status logic and the tables' memory test.

![Routed top: tiles in the south row, 18 table macros rotated in the north row, the strip between them](doc/images/tg_top_final.png)

The pictures are reduced copies of the flow's own (`make doc-images`).

The specification is [doc/spec.rst](doc/spec.rst), the ports, packets and
status registers are in [doc/interface.rst](doc/interface.rst), and the
design review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Release 1.2 adds a memory test of the 18 table macros, which the sequencer
starts with a config packet and reads through the status registers
(specification, Memory test). The ports, the pin order and the tile stay
those of release 1.1. Each figure names the run record in [runs/](runs/)
or the bench run that made it, and release 1.1's figures stand beside
release 1.2's. Release 1.2's RTL is frozen at commit 5464037
(specification, Floorplan, Outline at RTL freeze), and its layout figures
rest on runs `top_memtest_1` and `release_1_2`; release 1.1's rest on
`release_1_1`.

| target | limit | release 1.1 | release 1.2 |
|---|---|---|---|
| tile outline | 68% of the tile's rows (within a point); die at most 720,000 um2 | 632.16 x 1137.78 um, 719,259 um2, 68.0% routed (`tile_area_2`) | release 1.1's tile: netlists, layout and views as release 1.1's checksums (`make check-tile-frozen`) |
| die outline | roughly square, the top at 62% (within a point); die at most 5,850,000 um2 | 2663.52 x 2154.60 um, 5,738,820 um2, 61.2% routed (`top_area_1`) | 2663.52 x 2188.62 um, 5,829,475 um2, 62.8% routed (`top_memtest_1`) |
| flops and cells at synthesis | ceilings 50,000 / 48,000 cells | tile 3,550 flops, 27,183 cells; top 18,342 cells | tile as release 1.1; top 22,159 cells, 292 more flops |
| clock, slow corner | 150 MHz (6.666 ns) | tile setup +0.205 ns, hold +0.115 ns; top setup +0.561 ns, hold +0.052 ns (sign-off); flat over both levels, all three modes and both corners, setup +0.264 ns, hold +0.043 ns (`release_1_1`) | tile setup +0.205 ns, hold +0.115 ns; top setup +0.048 ns, hold +0.038 ns (sign-off); flat setup +0.044 ns, hold +0.026 ns (`make check-flat-timing`) |
| scan shift and capture cycles | shift at 25 MHz; one capture pulse on one clock at 40 ns | flat setup +1.896 ns, hold +0.053 ns | flat setup +0.078 ns, hold +0.064 ns |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** on both levels under the release bars (`release_1_1`) | **SIGNOFF PASS** on both levels under the release bars, with the memory test's power and IR drop (`release_1_2`) |
| tclk insertion delay, skew | at most 5.1 ns and 0.8 ns block-wide | 2.72 ns and 0.39 ns slow, 1.15 ns and 0.16 ns fast | 2.76 ns and 0.43 ns slow, 1.16 ns and 0.18 ns fast |
| edge outputs, port to pin | at most 3.77 ns (specification) | 3.60 ns slow, 1.48 ns fast, all 1,408 pins | 3.65 ns slow, 1.50 ns fast, all 1,408 pins |
| hold buffers | under 2% of cell area | top 1.66%, block 0.38%, tile none | top 1.41%, block 0.35%, tile none |
| static IR drop | 1.5% per level | tile 0.12% VDD, 0.08% VSS; top 0.21% VDD, 0.17% VSS | tile 0.12% VDD, 0.08% VSS; top 0.21% VDD, 0.22% VSS; top during the memory test 0.32% VDD, 0.16% VSS (`tg_top_memtest`) |
| power, typical corner | | 215.7 mW on the `workload` run, four tiles of 28.46 mW included | 264.9 mW on `workload`; 395.1 mW on the memory test's session (`tg_top_memtest`); both count each macro access twice, as the kit's model charges it at both clock pins (integration notes, Power) |
| DRC, LVS, antennas | clean | clean at both levels, all 862 DRC rules | clean at both levels, all 862 DRC rules |
| supply pins at the edges | a TopMetal2 chip strap meets every supply strap from the west and east edges on the abstract | all 58 straps from both edges | all 59 straps from both edges (`make check-strap-access`) |
| channels between tiles | at most 25 um | 20 um | 20 um |
| vector interval, edges per clock, latency | at most 2.0 clocks, at least 4, at most 12 | 2.0, 4, 10 (bench `workload`) | 2.0, 4, 10 (bench `workload`) |
| co-prime run | 40,000 clocks edge for edge | passes (bench `coprime`) | passes (bench `coprime`) |
| memory test | every word and bit of the 18 macros, March C- or stronger, at tclk | | March C- under seven data backgrounds and eight mask elements, 22,272 accesses a macro, 22,383 clocks (149.2 us) from the last packet to the release (bench `memtest`) |
| memory test faults | each planted class in each macro type found and blamed on its macro | | stuck-at, transition, address, word and bit coupling and write mask, each in an offset and a period macro, every one found in its macro alone (probe runs `memtest_fault`) |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 18 of 20; top 29 of 30, 19 of 20 with the probe bench, 27 of 30, 18 of 20 by the design's own bench (`mutants_4`) | tile 30 of 30, 18 of 20; top 29 of 30, 19 of 20 with the probe bench, 27 of 30, 18 of 20 by the design's own bench; the two survivors proved equal to the RTL (`make check-mutant-proofs`) |
| coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | 99.7% of lines, 99.6% of branches, the memory test included |
| timing views against the layout | within 20 ps or 1% at every interface | within 2.7 ps at both corners | within 2.6 ps at both corners (`make check-models`) |
| scan chains | 32 chains, each within five flops of its clock's even share | tclk 641 to 642 flops (share 641.1), lclk 540 to 541 (share 540.6) | tclk 651 to 652 flops (share 652.0), lclk 540 to 541 (share 540.6) |

## Releases

| release | commit | what it brought |
|---|---|---|
| 1.0 | c72d59e | the block at the specification's first outline, signed off (`release_1_0`) |
| 1.0.1 | 3261453 | supply straps out to the top's edges, the scan capture mode, the tile's views in the hand-off set (`release_1_0_1`) |
| 1.1 | 49aa7da | the tile at 0.72 mm2 and the die at 5.74 mm2, with the same function and targets (`release_1_1`) |
| 1.2 | bbd0b10 | the memory test of the 18 table macros, started through the link and read through the status port; the die at 5.83 mm2 (`release_1_2`) |

Each release is rebuilt from its own commit: check it out in a fresh clone
and run `make release` (60 minutes for release 1.2 on this machine),
which builds both levels from the RTL with an empty build folder, runs the sign-off command under its release bars and every
own check, and writes the hand-off set with its MANIFEST in
`build/handoff`; `sha256sum -c MANIFEST` checks a received copy. A
release's own `make release` also rebuilds release 1.0's top from its
commit and checks its abstract against the strap check. The repository
keeps no tags.

Release 1.2 changes, against release 1.1:

- A MEMTEST config packet (opcode 5, which used to set `bad_opcode`) asks
  for a memory test of the groups in its mask. Once every group of the
  mask has asked, the test runs March C- under seven data backgrounds and
  eight write-mask elements in every macro of those groups, at tclk
  through the macros' BIST ports, and status registers 0x25 to 0x27 give
  its state, the failing macros and the tested ones. A period macro is
  tested only when both of its groups ask. The test leaves the tested
  tables zero (specification, Memory test; integration notes, Memory test).
- A controller in the strip, a stage register for each half of the macro
  row, pattern registers and a decoder for each channel and a compare and
  fail flag beside each macro: 54,000 um2 of cells at synthesis. The strip
  grew from 192 to 228 um and the die from 2154.60 to 2188.62 um
  (`top_memtest_1`).
- The second offset macro of each pair is the first's mirror image rather
  than turned by 180 degrees, so the pair's shared test nets cross their
  channel straight.
- The tile is release 1.1's, byte for byte.
- Open: the test does not reach the macros' functional data and mask pins,
  and finds no retention faults. The top's setup margin fell from +0.561
  to +0.048 ns, on the memory test's compare. The edge-output rule rests on
  2.7 ns for the vernier's setup, which chip integration has to confirm.

## Status

Release 1.2 is signed off: `make release` on a clean clone of bbd0b10 gave
SIGNOFF PASS on the tile and on the top under the release bars, with the
die-area goal (5,829,475 um2 against at most 5,850,000), passed the memory
test's power and IR drop on the top's second configuration and every own
check, and rebuilt release 1.0 from its commit (`release_1_2`). Nothing
stands open in [tb/pending](tb/pending). The project's own checks
cover flat timing across both levels, the clock, edge-output, hold-buffer,
utilization and channel targets, the timing views against the layout, the
supply straps' access on the abstract, the four-state reset simulation,
the scan shift simulation through all 32 chains, the equivalence proofs of
both levels, the tile against release 1.1's checksums, the tile lockstep
against release 1.0.1, the mutant and link reset proofs, and the must-fail
cases of the link reset, BIST pin, compare and pop rules.

Margins against release 1.1: flat setup is +0.044 ns against +0.264 ns,
and the worst path now runs in the top, from a capture register at an
offset macro through the memory test's compare and reduction tree to its
fail flag; flat hold is +0.026 ns against +0.043 ns. The top's own setup
slack went from +0.561 ns to +0.048 ns on the same path.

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

The test command is `make ci`, which `.ci/run` calls. It first checks that
the build folder's disk has 12 GB free (`CI_FREE_GB`), and stops there if
not, since on a full disk every later step fails on a write error that hides
the cause. It then runs the sign-off
command's lock, design, bench, coverage and mutant checks on the top
(beside the layout steps, since they take about 25 minutes), the
configuration smoke run at `CHANNELS = 4`, the four-state reset simulation,
the tile lockstep against release 1.0.1 (and its bad case), the mutant
and link reset proofs, the link reset rule in the probe bench (and its bad
case), the bad cases of the BIST pin, pop and compare rules, the tile
against release 1.1's checksums (and a changed DEF, which must fail),
the tile from synthesis to GDS with its floorplan check, early sign-off,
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
| `make check-tile-frozen`, `make check-tile-frozen-case` | the tile's netlists, DEF, GDS (dates set to zero), parasitics and views against release 1.1's checksums, and the same check on a changed DEF, which must fail |
| `make check-bist-pin-rule-case`, `check-pop-rule-case`, `check-compare-rule-case` | the probe bench's rules behind the memory test's timing exceptions and the launch pipeline's proof, each on a forced breach, which must fail |
| `make bench-channels4` | the bench at `CHANNELS = 4` |
| `make tile-signoff` | a full sign-off run of the tile |
| `make signoff` | both levels from source to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty per corner, netlists, SPEF, the SDC of each mode resolved on the routed top, pin order, scan description, specification, interface, integration notes and model, with a MANIFEST |
| `make tile-eco`, `make top-eco` | the ECO stage on each level's routed database, with its report in `reports/5_3_eco.txt` |
| `make tile-area` | the routed tile's cells by unit, by class and by master, in `build/tg_tile/reports/6_final_area_account.txt` |
| `make check-models`, `make check-models-case` | the top's timing views against flat timing of the routed levels, and the same check on a bad view |
| `make handoff-cases` | the pin order and scan description scripts on faulty layouts |
| `make release` | `make signoff` under the sign-off command's release bars, with the memory test's power and IR drop on the top's second configuration (`signoff/tg_top_memtest.toml`), release 1.0 rebuilt from its commit with its abstract failing the strap check, then `make handoff` |

`build/` holds every result and is not committed. Open items of the
sign-off stand in [tb/pending](tb/pending), and run records in
[runs/](runs/).
