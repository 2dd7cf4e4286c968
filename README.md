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

Release 1.5 repairs what a reset of one clock domain alone does at the
block's ports, with the function of release 1.4.1 otherwise. A status read
answered before a tclk reset is never answered again, an lclk reset that
ends a burst sets sticky ``link_reset`` and never ``underrun``, and either
reset pin takes ``link_ready`` low (``lclk_rst_n`` also ``status_ack``)
ahead of its synchronizers, so that no transfer or acknowledge is offered
while the logic behind the port is in reset (specification, Release 1.5:
reset repairs). The repairs are all in the top, which is laid out anew
from its RTL; the tile is release 1.4.1's, rebuilt from release 1.4's
commit and checked against its MANIFEST (`make base-1-4`), with the
metal-only change of [eco/overflow_tile.txt](eco/overflow_tile.txt).
Status register ``0x28`` reads ``0x0105_0000``. Each figure names the run
record in [runs/](runs/) or the bench run that made it, and release
1.4.1's figures stand beside release 1.5's. Release 1.5's layout figures
rest on runs `repairs_layout_1` and `release_1_5`; release 1.4.1's on
`metal_1_4_1` and `release_1_4_1`.

| target | limit | release 1.4.1 | release 1.5 |
|---|---|---|---|
| power on `workload`, typical corner | block at most 200 mW, tile at most 24.0 mW (goals) | 194.99 mW: tiles 4 x 21.98, macros and the top's own cells 107.1 (sign-off, `release_1_4_1`) | 194.67 mW: tiles 4 x 21.98, macros and the top's own cells 106.75 (sign-off, `release_1_5`) |
| power during the memory test | none | 164.7 mW, each tile at 0.314 mW; the tile's own run gives 0.324 mW, within the check's 0.01 mW (`tg_top_memtest`, `tg_tile_memtest`) | 164.6 mW, each tile at 0.314 mW; the tile's own run gives 0.324 mW, within the check's 0.01 mW (`tg_top_memtest`, `tg_tile_memtest`, `release_1_5`) |
| reset of one domain alone | the specification's outcome of each; no port accepts a transfer while the logic behind it is in reset | a status read held across a tclk reset acknowledged twice; an lclk reset before a burst's last deadline giving ``underrun``; up to three link words taken with a side of the FIFO in reset | every lclk edge with a pin low sees ``link_ready`` low, and with ``lclk_rst_n`` low ``status_ack``; each status read acknowledged once; ``link_reset`` and never ``underrun`` over an lclk reset swept across a burst's end (bench `lclk_reset`, `tclk_reset`, each test failing on release 1.4.1's RTL) |
| spare cells | clusters within about 150 um of every logic cell, about 0.5% of each level's cells | 33 of the tile's 128 spare cells in use, 32 gates of clusters 7, 8, 12, 13 and 14 and cluster 4's flop; at the top none (`metal_1_4_1`) | the tile's as in release 1.4.1; top 58 clusters, 493 cells, 7,630 um2, all free (`repairs_layout_1`) |
| revision register | a base-layer revision and a metal revision of at least 8 bits, readable by software | ``0x28`` reads ``0x0104_0001``: base layers 1.4, metal revision 1 | ``0x28`` reads ``0x0105_0000``: base layers 1.5, metal revision 0 |
| metal-only change | passes sign-off with the base layers unchanged | tile and top: frozen against release 1.4's routed DEFs and equivalence against the changed RTL pass; 0 cells added, removed, moved or resized (`metal_1_4_1`) | the tile's: frozen against release 1.4's routed tile (11 of 11) and equivalence pass; the top is laid out anew |
| tile outline | 68% of the tile's rows (within a point); die at most 720,000 um2 | release 1.4's, 68.8% routed | release 1.4's, 68.8% routed |
| die outline | roughly square, the top at 62% (within a point); die at most 5,850,000 um2 | release 1.4's, 62.9% routed | release 1.4's (2663.52 x 2196.18 um, 5,849,609 um2), 62.6% routed (`repairs_layout_1`) |
| flops and cells at synthesis | ceilings 50,000 / 48,000 cells | tile 3,551 flops, 27,334 cells; top 22,305 cells | tile unchanged; top 22,275 cells |
| clock, slow corner | 150 MHz (6.666 ns) | tile setup +0.248 ns, hold +0.093 ns; top setup +0.265 ns, hold +0.039 ns (sign-off); flat setup +0.203 ns, hold +0.036 ns (`make check-flat-timing`) | tile setup +0.248 ns, hold +0.093 ns; top setup +0.122 ns, hold +0.053 ns (sign-off); flat setup +0.133 ns, hold +0.049 ns (`make check-flat-timing`); the reset pins to ``link_ready`` 1.735 ns inside their 13.333 ns bound |
| scan shift and capture cycles | shift at 25 MHz; one capture pulse on one clock at 40 ns | flat setup +1.277 ns, hold +0.060 ns | flat setup +1.892 ns, hold +0.068 ns; the tile is full scan but for its sticky overflow register, which no chain holds |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** on both levels under the release bars, with the power and die-area goals, the frozen base layers against release 1.4 and the memory test's power and IR drop (`release_1_4_1`) | **SIGNOFF PASS** on both levels under the release bars, with the power and die-area goals, the tile frozen against release 1.4's and the memory test's power and IR drop (`release_1_5`) |
| tclk insertion delay, skew | at most 5.1 ns and 0.8 ns block-wide | 2.74 ns and 0.51 ns slow, 1.17 ns and 0.22 ns fast | 2.76 ns and 0.50 ns slow, 1.18 ns and 0.22 ns fast |
| edge outputs, port to pin | at most 3.77 ns (specification); release 1.4's goal at most 3.65 ns | 3.595 ns slow, 1.478 ns fast, all 1,408 pins | 3.617 ns slow, 1.482 ns fast, all 1,408 pins |
| hold buffers | under 2% of cell area | top 1.47%, block 0.53%, tile 0.21% | top 1.47%, block 0.52%, tile 0.21% |
| static IR drop | 1.5% per level | tile 0.09% VDD, 0.08% VSS; top 0.25% VDD, 0.16% VSS; top during the memory test 0.21% VDD, 0.14% VSS | tile as release 1.4.1; top 0.17% VDD, 0.20% VSS; top during the memory test 0.16% VDD, 0.13% VSS |
| DRC, LVS, antennas | clean | clean at both levels; the release run left the kit's extra DRC rules out, as for every release | clean at both levels, all 862 DRC rules at the top (`repairs_layout_1`) |
| supply pins at the edges | a TopMetal2 chip strap meets every supply strap from the west and east edges on the abstract | all 59 straps from both edges; abstracts and pin order release 1.4's (`make check-base-views`) | all 59 straps from both edges; the tile's abstract and the top's pin order release 1.4's (`make check-base-views`, checksum) |
| channels between tiles | at most 25 um | 20 um | 20 um |
| vector interval, edges per clock, latency | at most 2.0 clocks, at least 4, at most 12 | 2.0, 4, 10 (bench `workload`) | 2.0, 4, 10 (bench `workload`) |
| co-prime run | 40,000 clocks edge for edge | passes, also on both levels' changed routed netlists (sign-off gate simulation) | passes, also on both levels' routed netlists (sign-off gate simulation) |
| function against release 1.4.1 | every output port in every clock, but for reads of ``0x28``, ``link_ready`` and ``status_ack`` in a reset and a status read across a tclk reset | | the same in twelve bench runs and a run of status reads about resets, against release 1.4.1's top with its read sides' reset a clock late as in this release: 57 reads of ``0x28`` (``0x0105_0000`` against ``0x0104_0001``), ``link_ready`` held low by a reset pin at 502 lclk edges, ``status_ack`` held low by ``lclk_rst_n`` at 8, and 51 status reads across a tclk reset, each checked against the documents' rule, and eleven faulty tops that must fail (`make check-top-lockstep`); the tile as release 1.0.1's but for bit 13 of the group word (`make check-tile-lockstep`) |
| memory test | every word and bit of the 18 macros, March C- or stronger, at tclk | unchanged | unchanged |
| memory test faults | each planted class in each macro type found and blamed on its macro | unchanged | unchanged |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 17 of 20; top 29 of 30, 20 of 20 with the probe bench, 26 of 30 and 18 of 20 with the design's bench alone | tile 30 of 30, 17 of 20; top 29 of 30, 20 of 20 with the probe bench (CI), 26 of 30 and 18 of 20 with the design's bench alone (release run); the minimum-length reset pulses kill the survivor that holds ``write_stop`` inactive |
| coverage | 90% of lines and branches | tile 99.25% of lines, 99.07% of branches; top 99.72% and 99.65% with the probe bench, 98.75% and 98.60% with the design's bench alone | tile as release 1.4.1; top 99.72% of lines and 99.66% of branches with the probe bench (CI), 98.76% and 98.62% with the design's bench alone (release run) |
| timing views against the layout | within 20 ps or 1% at every interface | within 3.9 ps at both corners (`make check-models`) | within 6.5 ps at both corners (`make check-models`) |
| scan chains | 32 chains, each within five flops of its clock's even share | tclk 651 to 652 flops, lclk 540 to 541; the spare flops and the tile's sticky overflow register stand in no chain | tclk 652 to 653 flops, lclk 540 to 541; the spare flops and the tile's sticky overflow register stand in no chain |

## Releases

| release | commit | base layers | what it brought |
|---|---|---|---|
| 1.0 | c72d59e | its own | the block at the specification's first outline, signed off (`release_1_0`) |
| 1.0.1 | 3261453 | its own | supply straps out to the top's edges, the scan capture mode, the tile's views in the hand-off set (`release_1_0_1`) |
| 1.1 | 49aa7da | its own | the tile at 0.72 mm2 and the die at 5.74 mm2, with the same function and targets (`release_1_1`) |
| 1.2 | bbd0b10 | its own | the memory test of the 18 table macros, started through the link and read through the status port; the die at 5.83 mm2 (`release_1_2`) |
| 1.3 | 4c0309c | its own | the workload power from 264.9 to 196.0 mW, with the same function, ports, outline and targets (`release_1_3`) |
| 1.4 | 0c253fa | its own | spare cells in both levels, the revision register at ``0x28``, a metal-only change stage rehearsed at both levels, the edge outputs back to 3.60 ns, the die at 5.85 mm2 (`release_1_4`) |
| 1.4.1 | 2fe0f8f | release 1.4's | metal revision 1: bit 13 of the group status words, sticky ``overflow``, from spare cells, by new metal and via layers alone (`release_1_4_1`) |
| 1.5 | 09c7ce2 | its own at the top; the tile release 1.4.1's | the reset repairs at the status and link ports, with the top laid out anew (`release_1_5`) |

Each release is rebuilt from its own commit: check it out in a fresh clone
and run `make release` (120 minutes for release 1.5 on this
machine, beside a CI run), which builds both levels with an empty build folder, runs the
sign-off command under its release bars and every own check, and writes
the hand-off set with its MANIFEST in `build/handoff`; `sha256sum -c
MANIFEST` checks a received copy. Up to release 1.4 a release lays its
levels out from its RTL. From release 1.4.1 on the tile is release 1.4's
routed tile, rebuilt from its commit in `build/base_1_4` and checked
against release 1.4's MANIFEST, with its metal-only change;
`make TILE_LAYOUT_BASE=` would lay the tile's RTL out anew, which no
release does. Release 1.5 lays the top out from its RTL again. The top's
metal-only change of release 1.4.1 (`eco/overflow_top.txt`,
`flow/tg_top/metal_eco.tcl`) is no longer part of the build and runs at
commit 2fe0f8f. A release's own `make release` also rebuilds release 1.0's
top from its commit and checks its abstract against the strap check. The
repository keeps no tags.

Release 1.5 changes, against release 1.4.1 (specification, Resets;
interface, Where requests meet):

- A status read whose snapshot was taken before the tclk side entered
  reset keeps its acknowledge and completes with that snapshot, also while
  ``tclk_rst_n`` is low; any other read is served after the reset with a
  snapshot taken after it. No read is acknowledged twice.
- The FIFO read sides and the period prefetch enter and leave reset a tclk
  clock after the rest of the tclk domain, so an lclk reset that ends a
  burst sets sticky ``link_reset`` and never ``underrun``.
- ``link_ready`` falls with either reset pin, and ``status_ack`` with
  ``lclk_rst_n``, through logic ahead of the synchronizers; every lclk edge
  13.333 ns or more after the fall sees them low.
- ``0x28`` reads ``0x0105_0000``. The top's GDS, abstract, netlists,
  parasitics and Liberty views are new, with new spare clusters; its pin
  order and the tile are release 1.4.1's.

## Status

Release 1.5 is signed off: `make release` on a clean clone of 09c7ce2
rebuilt release 1.4's tile from its commit and checked it against release
1.4's MANIFEST, applied the tile's metal-only change, laid the top out from
its RTL, and gave SIGNOFF PASS on the tile (31 checks) and on the top (31)
under the release bars, with the tile frozen against release 1.4's, the
power goals (tile 21.98 mW against at most 24.0, block 194.67 mW against at
most 200) and the die-area goals; it passed the memory test's power and IR
drop and every own check, and rebuilt release 1.0 from its commit
(`release_1_5`). There are no open items,
so the project keeps no pending list (`signoff/pending`). The project's
own checks cover flat timing across both levels, the clock, edge-output,
hold-buffer, utilization and channel targets, the timing views against the
layout, the supply straps' access on the abstract, the tile's abstract
against release 1.4's, the four-state reset simulation, the scan shift
simulation through all 32 chains, the equivalence proofs of both levels,
the tile lockstep against release 1.0.1, the top lockstep against release
1.4.1, the mutant and link reset proofs, the memory test's tile figure
against the tile's own run, and the must-fail cases of the link reset,
BIST pin, port select, compare and pop rules, of both lockstep runs, of
the unchanged abstract and of the metal-only stage.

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
release 1.4.1 (each with its bad cases), the rebuild of release 1.4's tile
from its commit and the metal-only stage's refusals, the mutant and link reset proofs, the link reset rule in the probe bench (and its bad
case), the bad cases of the BIST pin, port select, pop and compare rules, the tile
through its metal-only change to GDS with its floorplan check, early
sign-off, scan shift simulation, equivalence proof and its abstract against
release 1.4's (and a changed abstract), the top from synthesis to GDS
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
| `make base-1-4` | release 1.4's tile rebuilt from its commit in `build/base_1_4` and checked against its MANIFEST |
| `make tile-place`, `make tile-final tile-views` | the tile's placed stages (release 1.4's), then its metal-only change, GDS and its LEF and Liberty views (release 1.4.1's tile) |
| `make top-place`, `make top-final` | the top from synthesis to its placed stages, then clock tree, routing, ECO, fill and GDS, with the tile's views |
| `make check-flat-timing`, `make check-targets` | flat timing of both levels, and the targets that sign-off does not measure |
| `make tile-check`, `make top-check` | floorplan and scan targets of the placed levels |
| `make check-reset-x`, `check-scan-tile`, `check-scan-top`, `check-equiv-tile` | the project's own checks |
| `make check-mutant-proofs` | the two mutants that no bench can see, proved equal to the RTL in functional mode, the link reset rule that one of them needs, proved from the reset pins, and each proof with its input rule dropped, which must fail |
| `make check-link-reset-rule`, `make check-link-reset-rule-case` | the link reset rule's assertions in the probe bench on runs with link resets, and on a forced one-clock link reset, which must fail |
| `make check-tile-lockstep`, `make check-tile-lockstep-case` | the tile against release 1.0.1's tile on one random stimulus with sticky clears at added overflows, every output port in every clock but bit 13 of the group word, which must follow the documents' rule, at `CHANNELS` 8 (three seeds), 4, 5 and 7, and the same on a tile whose even channels count their events a clock early or whose clear wins over an added overflow, which must fail |
| `make check-strap-access`, `make check-strap-access-case` | every supply strap of the top's abstract reached on TopMetal2 from both edges, and the same check on an abstract with a blanket TopMetal2 obstruction, which must fail |
| `make check-top-lockstep`, `make check-top-lockstep-case` | the top against release 1.4.1's top in twelve of the bench's runs (workload, co-prime, memory test, overflow, both resets and more) and a run of status reads about resets, every output port at every edge of both clocks and every tile's status word. Before the run, release 1.4.1's FIFO read sides and period prefetch are made to enter and leave reset a tclk clock late, as in this release. The differences allowed, each checked against its rule, are reads of ``0x28``, ``link_ready`` and ``status_ack`` held low by the reset pins, and status reads across a tclk reset, which are judged by the handshake rules. The same on eleven faulty tops (status word a clock late, bit 13 a clock late, on a counter word or never read, release 1.4.1's revision word, status data cleared early or kept through an lclk reset, ``link_ready`` or ``status_ack`` without the reset pins, release 1.4.1's status read, the read sides reset with the rest of tclk), which must fail |
| `make metal-eco-case` | the metal-only stage on changes that are not metal-only, take a spare in use, connect a connected pin or give a clock leaf a ninth load, which must stop |
| `make check-base-views`, `make check-base-views-case` | the tile's abstract against release 1.4's checksum, and a changed abstract, which must fail |
| `make check-bist-pin-rule-case`, `check-pop-rule-case`, `check-compare-rule-case` | the probe bench's rules behind the memory test's timing exceptions and the launch pipeline's proof, each on a forced breach, which must fail |
| `make bench-channels4` | the bench at `CHANNELS = 4` |
| `make tile-signoff` | a full sign-off run of the tile |
| `make signoff` | both levels from source to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty per corner (the typical views with the signed-off power), netlists, SPEF, the SDC of each mode resolved on the routed top, pin order, scan description, specification, interface, integration notes and model, with a MANIFEST |
| `make tile-eco`, `make top-eco` | the ECO stage on each level's routed database (the tile's is release 1.4's), with its report in `reports/5_3_eco.txt` |
| `make tile-area` | the routed tile's cells by unit, by class and by master, in `build/tg_tile/reports/6_final_area_account.txt` |
| `make check-models`, `make check-models-case` | the top's timing views against flat timing of the routed levels, and the same check on a bad view |
| `make handoff-cases` | the pin order and scan description scripts on faulty layouts |
| `make release` | `make signoff` under the sign-off command's release bars, with the memory test's power and IR drop on the tile's and the top's second configurations (`signoff/tg_tile_memtest.toml`, `signoff/tg_top_memtest.toml`) and the tile's figure there checked against the top's, release 1.0 rebuilt from its commit with its abstract failing the strap check, then `make handoff` |

`build/` holds every result and is not committed. Open items of the
sign-off would stand in `signoff/pending`, and run records are in
[runs/](runs/).
