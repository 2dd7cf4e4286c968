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

Release 1.4 prepares the block for changes after tape-out, with the
function, ports, pin order and targets of release 1.3
(specification, Spare cells and revision). Both levels carry clusters of
spare cells within 155 um (tile) and 150 um (top) of every logic cell, and
status register ``0x28`` reads a revision word whose metal field a change
of metal and vias alone can set. A metal-only stage reconnects them on a
routed level, and a rehearsal on the release candidate passed the
sign-off command's frozen base-layer check at both levels (`rehearsal_1`).
The edge outputs regain release 1.2's margin: the tile's edge port
buffers stand beside their registers, and its free clock net is built by
hand, so the latest edge pin moves from 3.761 to 3.595 ns (run
`spares_layout_1`). A memory test access now raises the BIST port's
enables alone. The top's ports match release 1.3's in every clock of
twelve bench runs but for reads of ``0x28`` (`make check-top-lockstep`).
Each figure names the run record in [runs/](runs/) or the bench run that
made it, and release 1.3's figures stand beside release 1.4's. Release
1.4's RTL is frozen at commit 0d86754, with the top's new outline, and its
layout figures rest on runs `spares_layout_1` and `release_1_4`; release
1.3's rest on `power_layout_1` and `release_1_3`.

| target | limit | release 1.3 | release 1.4 |
|---|---|---|---|
| power on `workload`, typical corner | block at most 200 mW, tile at most 24.0 mW (goals) | 196.0 mW: tiles 4 x 22.10, macros 51.0, top's own cells 56.6 (`power_2`) | 195.0 mW: tiles 4 x 21.98, macros 51.0, top's own cells 56.1 (sign-off, `spares_layout_1`) |
| power during the memory test | none | 283.8 mW, each tile at 0.513 mW, its figure with the clock stopped; each test access counted at both macro ports | 164.7 mW, each tile at 0.314 mW with its clock stopped, each test access counted once, at the BIST port (`tg_top_memtest`, `tg_tile_memtest`) |
| spare cells | clusters within about 150 um of every logic cell, about 0.5% of each level's cells | none | tile 15 clusters, 128 cells, 1,998 um2 (0.42%); top 59 clusters, 502 cells, 7,786 um2 (1.1%) (`spares_layout_1`) |
| revision register | a base-layer revision and a metal revision of at least 8 bits, readable by software | none | ``0x28`` reads ``0x0104_0000``; metal revision 1 rehearsed (`rehearsal_1`) |
| metal-only change | passes sign-off with the base layers unchanged | none | tile and top rehearsals: frozen (base layers, placement, pins, outline) and equivalence pass, 0 cells added, moved or resized; full sign-off of each rehearsal SIGNOFF PASS (`rehearsal_1`) |
| tile outline | 68% of the tile's rows (within a point); die at most 720,000 um2 | 632.16 x 1137.78 um, 719,259 um2, 68.4% routed | the same outline, 68.8% routed, spare cells included (`spares_layout_1`) |
| die outline | roughly square, the top at 62% (within a point); die at most 5,850,000 um2 | 2663.52 x 2188.62 um, 5,829,475 um2, 62.9% routed | 2663.52 x 2196.18 um, 5,849,609 um2, 62.9% routed, spare cells included (`spares_layout_1`) |
| flops and cells at synthesis | ceilings 50,000 / 48,000 cells | tile 3,550 flops, 17 clock gates, 27,327 cells; top 22,274 cells | tile unchanged; top 22,305 cells |
| clock, slow corner | 150 MHz (6.666 ns) | tile setup +0.155 ns, hold +0.097 ns; top setup +0.141 ns, hold +0.015 ns (sign-off); flat setup +0.096 ns, hold +0.025 ns | tile setup +0.246 ns, hold +0.094 ns; top setup +0.265 ns, hold +0.039 ns (sign-off); flat setup +0.201 ns, hold +0.036 ns (`make check-flat-timing`) |
| scan shift and capture cycles | shift at 25 MHz; one capture pulse on one clock at 40 ns | flat setup +1.838 ns, hold +0.064 ns | flat setup +1.277 ns, hold +0.060 ns; the setup figure is the 6.666 ns crossing budget of the read side's reset state |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** on both levels under the release bars, with the power goals and the memory test's power and IR drop (`release_1_3`) | **SIGNOFF PASS** on both levels under the release bars, with the power and die-area goals, the memory test's power and IR drop and the rehearsals' frozen check (`release_1_4`) |
| tclk insertion delay, skew | at most 5.1 ns and 0.8 ns block-wide | 2.83 ns and 0.43 ns slow, 1.18 ns and 0.17 ns fast | 2.74 ns and 0.51 ns slow, 1.17 ns and 0.22 ns fast |
| edge outputs, port to pin | at most 3.77 ns (specification); release 1.4's goal at most 3.65 ns | 3.761 ns slow, 1.534 ns fast, all 1,408 pins | 3.595 ns slow, 1.478 ns fast, all 1,408 pins (`spares_layout_1`) |
| hold buffers | under 2% of cell area | top 1.41%, block 0.35%, tile none | top 1.47%, block 0.52%, tile 0.21% |
| static IR drop | 1.5% per level | tile 0.08% VDD, 0.07% VSS; top 0.20% VDD, 0.16% VSS; top during the memory test 0.32% VDD, 0.14% VSS | tile 0.09% VDD, 0.08% VSS (0.03% with the clock stopped); top 0.25% VDD, 0.16% VSS; top during the memory test 0.21% VDD, 0.14% VSS (`tg_top_memtest`) |
| DRC, LVS, antennas | clean | clean at both levels, all 862 DRC rules in the recording run | clean at both levels, all 862 DRC rules |
| supply pins at the edges | a TopMetal2 chip strap meets every supply strap from the west and east edges on the abstract | all 59 straps from both edges | all 59 straps from both edges (`make check-strap-access`) |
| channels between tiles | at most 25 um | 20 um | 20 um |
| vector interval, edges per clock, latency | at most 2.0 clocks, at least 4, at most 12 | 2.0, 4, 10 (bench `workload`) | 2.0, 4, 10 (bench `workload`, with status reads in mid-burst) |
| co-prime run | 40,000 clocks edge for edge | passes, also on both levels' routed netlists | passes, also on both levels' routed netlists (sign-off gate simulation) |
| function against release 1.3 | every output port in every clock, but for reads of ``0x28`` | | the same in twelve bench runs, each read of ``0x28`` giving ``0x0104_0000`` against release 1.3's 0, and in a run of status reads about resets (`make check-top-lockstep`); the tile as release 1.0.1's (`make check-tile-lockstep`) |
| memory test | every word and bit of the 18 macros, March C- or stronger, at tclk | 22,272 accesses a macro, 22,383 clocks (149.2 us) | unchanged, each access at the BIST port alone (bench `memtest`, probe rule of the ports' enables) |
| memory test faults | each planted class in each macro type found and blamed on its macro | every class found in its macro alone | unchanged |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 17 of 20; top 29 of 30, 20 of 20 with the probe bench | tile 30 of 30, 17 of 20; top 29 of 30, 20 of 20 with the probe bench |
| coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | tile 99.2% of lines, 99.1% of branches; top 99.7% of lines, 99.6% of branches |
| timing views against the layout | within 20 ps or 1% at every interface | within 2.6 ps at both corners | within 3.9 ps at both corners (`make check-models`) |
| scan chains | 32 chains, each within five flops of its clock's even share | tclk 651 to 652 flops, lclk 540 to 541 | tclk 651 to 652 flops, lclk 540 to 541; the spare flops stand in no chain |

## Releases

| release | commit | what it brought |
|---|---|---|
| 1.0 | c72d59e | the block at the specification's first outline, signed off (`release_1_0`) |
| 1.0.1 | 3261453 | supply straps out to the top's edges, the scan capture mode, the tile's views in the hand-off set (`release_1_0_1`) |
| 1.1 | 49aa7da | the tile at 0.72 mm2 and the die at 5.74 mm2, with the same function and targets (`release_1_1`) |
| 1.2 | bbd0b10 | the memory test of the 18 table macros, started through the link and read through the status port; the die at 5.83 mm2 (`release_1_2`) |
| 1.3 | 4c0309c | the workload power from 264.9 to 196.0 mW, with the same function, ports, outline and targets (`release_1_3`) |
| 1.4 | 0c253fa | spare cells in both levels, the revision register at ``0x28``, a metal-only change stage rehearsed at both levels, the edge outputs back to 3.60 ns, the die at 5.85 mm2 (`release_1_4`) |

Each release is rebuilt from its own commit: check it out in a fresh clone
and run `make release` (73 minutes for release 1.4 on this machine, beside a CI run), which builds
both levels from the RTL with an empty build folder, runs the sign-off
command under its release bars and every own check, and writes the
hand-off set with its MANIFEST in `build/handoff`; `sha256sum -c MANIFEST`
checks a received copy. A release's own `make release` also rebuilds
release 1.0's top from its commit and checks its abstract against the
strap check. The repository keeps no tags.

Release 1.4 changes, against release 1.3:

- Status register ``0x28`` reads the revision word: the base-layer
  revision in bits 31:16, written in the RTL (``0x0104``), and the metal
  revision in bits 7:0, eight buffers each beside a tie-high and a tie-low
  cell of its own, whose input the metal layers wire to one of them.
- A spare-cell stage after placement puts clusters of two inverters, a
  NAND2, a NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a spare diode and, in
  every second cluster, a flop with reset over the logic of each level,
  inputs tied low, flops clocked from a leaf of the tree, all kept through
  repair and checked at each level's last stage. A metal-only stage on the
  routed database reconnects them (`flow/lib/metal_eco.tcl`).
- The top's strip is two rows taller for the spare cells (die 2663.52 x
  2196.18 um, 5.85 mm2), within the die-area goal.
- The tile's edge port buffers stand beside their registers, and the tile's
  free clock net is built by hand, with the side gates' branches and the
  free register padded to the root gate's arrival. The edge outputs take
  3.595 ns of their 3.77 ns (release 1.2: 3.646 ns).
- A memory test access holds the macros' functional enables low, so the
  kit's model charges it once, at the BIST port.
- Open: flat shift-mode setup is +1.277 ns against release 1.3's +1.838 ns,
  on the 6.666 ns crossing budget of the read side's reset state, which
  repair buffered through a chain of small buffers. The spare cells take
  1.1% of the top's cells, more than the 0.5% planned, because its logic
  spreads along the strip and up the channels, and the 150 um rule sets
  the count.

## Status

Release 1.4 is signed off: `make release` on a clean clone of 0c253fa gave
SIGNOFF PASS on the tile (29 checks) and on the top (31) under the release
bars, with the power goals (tile 21.98 mW against at most 24.0, block
194.98 mW against at most 200) and the die-area goals, passed the memory
test's power and IR drop, the metal-only rehearsals' frozen and
equivalence checks and every own check, and rebuilt release 1.0 from its
commit (`release_1_4`). There are no
open items, so the project keeps no pending list (`signoff/pending`),
and the release bars allow none. The project's own checks cover flat timing across both levels,
the clock, edge-output, hold-buffer, utilization and channel targets, the
timing views against the layout, the supply straps' access on the
abstract, the four-state reset simulation, the scan shift simulation
through all 32 chains, the equivalence proofs of both levels, the tile
lockstep against release 1.0.1, the top lockstep against release 1.3, the
mutant and link reset proofs, the memory test's tile figure against the
tile's own run, the metal-only rehearsals with their frozen check, and the
must-fail cases of the link reset, BIST pin, port select, compare and pop
rules, of both lockstep runs and of the metal-only stage.

Margins against release 1.3: flat setup is +0.201 ns against +0.096 ns and
flat hold +0.036 ns against +0.025 ns, the top's own ECO stage now holding
setup above 0.1 ns and hold above 0.02 ns; the tile's sign-off setup is
+0.246 ns against +0.155 ns and its hold +0.094 ns against +0.097 ns. Flat
setup in the shift and capture modes fell from +1.838 to +1.277 ns, on the
crossing budget of the read side's reset state.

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
the tile lockstep against release 1.0.1 and the top lockstep against
release 1.3 (each with its bad cases), the mutant and link reset proofs, the link reset rule in the probe bench (and its bad
case), the bad cases of the BIST pin, port select, pop and compare rules, the tile
from synthesis to GDS with its floorplan check, early sign-off,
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
| `make check-top-lockstep`, `make check-top-lockstep-case` | the top against release 1.3's top in twelve of the bench's runs (workload, co-prime, memory test, both resets and more) and a run of status reads about resets, every output port at every edge of both clocks with reads of ``0x28`` the one difference allowed and checked, and the same on a top whose status word loads a clock late or whose revision word is wrong, which must fail |
| `make rehearsal-tile`, `make rehearsal-top`, and `-frozen`, `-signoff` | the metal-only change of `eco/rehearsal_tile.txt` and `eco/rehearsal_top.txt` on the routed candidate in `build/rehearsal`, its frozen base-layer and equivalence checks, or a full sign-off run of it |
| `make rehearsal-tile-case` | the metal-only stage on changes that are not metal-only or take a spare in use, which must stop |
| `make check-bist-pin-rule-case`, `check-pop-rule-case`, `check-compare-rule-case` | the probe bench's rules behind the memory test's timing exceptions and the launch pipeline's proof, each on a forced breach, which must fail |
| `make bench-channels4` | the bench at `CHANNELS = 4` |
| `make tile-signoff` | a full sign-off run of the tile |
| `make signoff` | both levels from source to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty per corner (the typical views with the signed-off power), netlists, SPEF, the SDC of each mode resolved on the routed top, pin order, scan description, specification, interface, integration notes and model, with a MANIFEST |
| `make tile-eco`, `make top-eco` | the ECO stage on each level's routed database, with its report in `reports/5_3_eco.txt` |
| `make tile-area` | the routed tile's cells by unit, by class and by master, in `build/tg_tile/reports/6_final_area_account.txt` |
| `make check-models`, `make check-models-case` | the top's timing views against flat timing of the routed levels, and the same check on a bad view |
| `make handoff-cases` | the pin order and scan description scripts on faulty layouts |
| `make release` | `make signoff` under the sign-off command's release bars, with the memory test's power and IR drop on the tile's and the top's second configurations (`signoff/tg_tile_memtest.toml`, `signoff/tg_top_memtest.toml`) and the tile's figure there checked against the top's, release 1.0 rebuilt from its commit with its abstract failing the strap check, then `make handoff` |

`build/` holds every result and is not committed. Open items of the
sign-off would stand in `signoff/pending`, and run records are in
[runs/](runs/).
