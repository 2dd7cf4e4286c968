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

Release 1.3 brings the block's workload power from 264.9 mW to 196.0 mW
with the function, ports, pin order, interface and outline of release 1.2
(specification, Power). The macros' BIST port now takes its enables only
during a memory test access, so the kit's model charges a table access
once, and clock gates beside each tile's root gate stop the event queues'
entries and the counters in the clocks in which they do not change. The
top's ports match release 1.2's in every clock of twelve bench runs
(`make check-top-lockstep`). Each figure names the run record in
[runs/](runs/) or the bench run that made it, and release 1.2's figures
stand beside release 1.3's. Release 1.3's RTL is frozen at commit 9fd3a65,
and its layout figures rest on runs `power_layout_1` and `release_1_3`;
release 1.2's rest on `top_memtest_1` and `release_1_2`.

| target | limit | release 1.2 | release 1.3 |
|---|---|---|---|
| power on `workload`, typical corner | block at most 200 mW, tile at most 24.0 mW (goals of this release) | 264.9 mW: tiles 4 x 28.46, macros 94.9, top's own cells 56.1 (`power_1`) | 196.0 mW: tiles 4 x 22.10, macros 51.0, top's own cells 56.6 (`power_2`) |
| power during the memory test | none | 395.1 mW, the tiles counted at their workload figure | 283.8 mW, each tile at 0.513 mW, its figure with the clock stopped (`tg_top_memtest`, `tg_tile_memtest`) |
| tile outline | 68% of the tile's rows (within a point); die at most 720,000 um2 | 632.16 x 1137.78 um, 719,259 um2, 68.0% routed | the same outline, 68.4% routed (`power_layout_1`) |
| die outline | roughly square, the top at 62% (within a point); die at most 5,850,000 um2 | 2663.52 x 2188.62 um, 5,829,475 um2, 62.8% routed | the same outline, 62.9% routed (`power_layout_1`) |
| flops and cells at synthesis | ceilings 50,000 / 48,000 cells | tile 3,550 flops, 27,183 cells; top 22,159 cells | tile 3,550 flops, 17 clock gates, 27,327 cells; top 22,274 cells |
| clock, slow corner | 150 MHz (6.666 ns) | tile setup +0.205 ns, hold +0.115 ns; top setup +0.048 ns, hold +0.038 ns (sign-off); flat setup +0.044 ns, hold +0.026 ns | tile setup +0.155 ns, hold +0.097 ns; top setup +0.141 ns, hold +0.015 ns (sign-off); flat setup +0.096 ns, hold +0.025 ns (`make check-flat-timing`) |
| scan shift and capture cycles | shift at 25 MHz; one capture pulse on one clock at 40 ns | flat setup +0.078 ns, hold +0.064 ns | flat setup +1.838 ns, hold +0.064 ns |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** on both levels under the release bars, with the memory test's power and IR drop (`release_1_2`) | **SIGNOFF PASS** on both levels under the release bars, with the power goals and the memory test's power and IR drop (`release_1_3`) |
| tclk insertion delay, skew | at most 5.1 ns and 0.8 ns block-wide | 2.76 ns and 0.43 ns slow, 1.16 ns and 0.18 ns fast | 2.83 ns and 0.43 ns slow, 1.18 ns and 0.17 ns fast |
| edge outputs, port to pin | at most 3.77 ns (specification) | 3.65 ns slow, 1.50 ns fast, all 1,408 pins | 3.761 ns slow, 1.534 ns fast, all 1,408 pins; the tile's tree is balanced against the side gates' branches (design review, P1) |
| hold buffers | under 2% of cell area | top 1.41%, block 0.35%, tile none | top 1.41%, block 0.35%, tile none |
| static IR drop | 1.5% per level | tile 0.12% VDD, 0.08% VSS; top 0.21% VDD, 0.22% VSS; top during the memory test 0.32% VDD, 0.16% VSS | tile 0.08% VDD, 0.07% VSS (0.02% with the clock stopped); top 0.20% VDD, 0.16% VSS; top during the memory test 0.32% VDD, 0.14% VSS (`tg_top_memtest`) |
| DRC, LVS, antennas | clean | clean at both levels, all 862 DRC rules | clean at both levels, all 862 DRC rules in the recording run |
| supply pins at the edges | a TopMetal2 chip strap meets every supply strap from the west and east edges on the abstract | all 59 straps from both edges | all 59 straps from both edges (`make check-strap-access`) |
| channels between tiles | at most 25 um | 20 um | 20 um |
| vector interval, edges per clock, latency | at most 2.0 clocks, at least 4, at most 12 | 2.0, 4, 10 (bench `workload`) | 2.0, 4, 10 (bench `workload`) |
| co-prime run | 40,000 clocks edge for edge | passes (bench `coprime`) | passes, also on both levels' routed netlists (sign-off gate simulation) |
| function against release 1.2 | every output port in every clock | | the same in twelve bench runs (`make check-top-lockstep`); the tile as release 1.0.1's (`make check-tile-lockstep`) |
| memory test | every word and bit of the 18 macros, March C- or stronger, at tclk | March C- under seven data backgrounds and eight mask elements, 22,272 accesses a macro, 22,383 clocks (149.2 us) | unchanged (bench `memtest`) |
| memory test faults | each planted class in each macro type found and blamed on its macro | every class found in its macro alone (probe runs `memtest_fault`) | unchanged |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 18 of 20; top 29 of 30, 19 of 20 | tile 30 of 30, 17 of 20; top 29 of 30, 20 of 20 with the probe bench, 26 of 30, 18 of 20 by the design's own bench |
| coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | 99.7% of lines, 99.6% of branches (98.7% and 98.6% by the design's own bench alone) |
| timing views against the layout | within 20 ps or 1% at every interface | within 2.6 ps at both corners | within 2.6 ps at both corners (`make check-models`) |
| scan chains | 32 chains, each within five flops of its clock's even share | tclk 651 to 652 flops, lclk 540 to 541 | tclk 651 to 652 flops, lclk 540 to 541 |

## Releases

| release | commit | what it brought |
|---|---|---|
| 1.0 | c72d59e | the block at the specification's first outline, signed off (`release_1_0`) |
| 1.0.1 | 3261453 | supply straps out to the top's edges, the scan capture mode, the tile's views in the hand-off set (`release_1_0_1`) |
| 1.1 | 49aa7da | the tile at 0.72 mm2 and the die at 5.74 mm2, with the same function and targets (`release_1_1`) |
| 1.2 | bbd0b10 | the memory test of the 18 table macros, started through the link and read through the status port; the die at 5.83 mm2 (`release_1_2`) |
| 1.3 | 4c0309c | the workload power from 264.9 to 196.0 mW, with the same function, ports, outline and targets (`release_1_3`) |

Each release is rebuilt from its own commit: check it out in a fresh clone
and run `make release` (74 minutes for release 1.3 on this machine, beside a CI run), which builds
both levels from the RTL with an empty build folder, runs the sign-off
command under its release bars and every own check, and writes the
hand-off set with its MANIFEST in `build/handoff`; `sha256sum -c MANIFEST`
checks a received copy. A release's own `make release` also rebuilds
release 1.0's top from its commit and checks its abstract against the
strap check. The repository keeps no tags.

Release 1.3 changes, against release 1.2:

- Each table macro's `A_BIST_MEN`, `A_BIST_WEN` and `A_BIST_REN` follow the
  functional enables only while `A_BIST_EN` is high. The macros drew 94.9 mW
  on the workload with every access counted at both clock pins, and now
  51.0 mW.
- Each event queue's 204 entry registers and each channel's two counters
  take the clock through a gate of their own beside the tile's root gate,
  on the free clock and with the root gate's enable, so that they clock only
  in a clock with an arriving edge, a pending count or a clear. The tile
  went from 28.46 to 22.10 mW. The load conditions stay, so the gates
  change no value.
- The tile's north pins keep release 1.2's places, and its tree is balanced
  without skew on purpose. The tree reaches the tile's output registers
  later than in release 1.2, since it balances the side gates' branches,
  and the edge outputs now take 3.761 ns of their 3.77 ns.
- The memory test's power counts each tile at the figure of a tile whose
  clock is stopped, from its own configuration (`signoff/tg_tile_memtest.toml`).
  The hand-off set's typical Liberty views carry each level's signed-off
  power.
- Open: the memory test's figure still counts each test access at both
  ports, because the functional port's enables stay high during a test
  access, as the bench reads them there. Clock gates on the top's register
  banks (about 13 mW) were left out, because the bench binds a probe to every
  gate cell and takes its tile from the instance path. The edge-output rule
  has 9 ps left, the top's utilization 0.1 points.

## Status

Release 1.3 is signed off: `make release` on a clean clone of 4c0309c gave
SIGNOFF PASS on the tile and on the top under the release bars, with the
power goals (tile 22.10 mW against at most 24.0, block 195.98 mW against
at most 200) and the die-area goal, passed the memory test's power and IR
drop on the tile's and the top's second configurations and every own
check, and rebuilt release 1.0 from its commit (`release_1_3`). The list of
open items is [tb/pending](tb/pending), whose one row lets any item stand
open while this release's work runs; the release bars allow none, and
none was open. The project's own checks cover flat timing across both levels,
the clock, edge-output, hold-buffer, utilization and channel targets, the
timing views against the layout, the supply straps' access on the
abstract, the four-state reset simulation, the scan shift simulation
through all 32 chains, the equivalence proofs of both levels, the tile
lockstep against release 1.0.1, the top lockstep against release 1.2, the
mutant and link reset proofs, the memory test's tile figure against the
tile's own run, and the must-fail cases of the link reset, BIST pin,
compare and pop rules and of both lockstep runs.

Margins against release 1.2: flat setup is +0.096 ns against +0.044 ns,
still on the memory test's compare from a capture register at an offset
macro through its reduction tree to the fail flag, whose weak cells drive
wires along the 784 um pin edge (`power_layout_1`); flat hold is +0.025 ns
against +0.026 ns. The tile's own setup slack went from +0.205 ns to
+0.155 ns, its hold from +0.115 ns to +0.097 ns.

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
release 1.2 (each with its bad case), the mutant and link reset proofs, the link reset rule in the probe bench (and its bad
case), the bad cases of the BIST pin, pop and compare rules, the tile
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
| `make check-top-lockstep`, `make check-top-lockstep-case` | the top against release 1.2's top in twelve of the bench's runs (workload, co-prime, memory test, both resets and more), every output port at every edge of both clocks, and the same on a top whose status word loads a clock late, which must fail |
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
sign-off stand in [tb/pending](tb/pending), and run records in
[runs/](runs/).
