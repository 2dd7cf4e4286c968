Top sign-off 3: the top at its outline
======================================

Full sign-off runs of both levels on the layouts of ``top_strip_2`` (strip
of 232 um, die 2663.52 x 2358.72 um), built by ``make tile-final tile-views
top-final top-views`` and signed off from a fresh clone of each commit with
the build folder beside it::

    signoff run signoff/tg_tile.toml --record --out build/signoff/tg_tile -j 8
    signoff run signoff/tg_top.toml  --record --out build/signoff/tg_top  -j 8

The tile ran on commit 2797bc4 and the top on commit b7a6e7a. The tile's
layout is the same as in ``tile_signoff_3`` (the same DEF, byte for byte),
and its run gave ``SIGNOFF PASS tg_tile: 28 passed`` with the same figures
(setup +0.244 ns, hold +0.111 ns, 34.25 mW, IR 0.11% and 0.09%).

A first top run, on commit dcf86c1, stopped in every timing check with
``STA-1670 ... slow_1p08V_125C.spef line 33417, syntax error``: the new tie
cells and their nets took the table macro's escaped name
(``tie_g_group\_0\__u_slice...``), which sign-off's extraction wrote into
the SPEF as it stood. Commit b7a6e7a names them without the escapes; the
layout is otherwise unchanged (the same ECO report, the same figures).

The top's run
-------------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  crossings    11 of 11 items passed
    PASS  corners      12 of 12 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  equiv        6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    FAIL  goals        4 of 5 items passed
            fail pending/die_area_um2: nothing fails under the pending row
            tg_top:goals:die_area_um2: remove the row
    SIGNOFF FAIL tg_top (not signed off): 29 passed; failed: goals

The die-area goal itself passed (6,282,498 um2 against at most
6,400,000); the item that failed is the pending row that still listed it as
open. The row is removed with this record, which leaves signoff/pending
empty. The whole verdict on the same layout with the row removed comes from
the release run (``release_1_0``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_signoff_2`` (strip 320 um)
     - this run (strip 232 um)
   * - die
     - 6,524,132 um2 (goal failed)
     - 6,282,498 um2 (goal passed)
   * - setup slack, worst of modes and corners
     - +0.495 ns
     - +0.795 ns
   * - hold slack
     - +0.049 ns
     - +0.048 ns
   * - standard cell area
     - 697,348 um2
     - 644,907 um2
   * - wire
     - 3.48 m
     - 3.09 m
   * - power at typical, workload
     - 252.2 mW
     - 249.1 mW
   * - static IR drop, VDD / VSS
     - 0.24% / 0.22%
     - 0.19% / 0.19%
   * - DRC (862 KLayout rules), LVS, antennas
     - clean
     - clean
   * - coverage, lines / branches
     - 99.6% / 99.5%
     - 99.6% / 99.5%
   * - mutants, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The bench of this run is that of commit b7a6e7a; the five survivors are
the same as in ``mutants_1``.

Own checks on the same layout
-----------------------------

``make check-flat-timing check-targets check-models check-models-case
handoff-cases`` on the same build:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - flat setup, func / shift
     - +0.348 / +2.656 ns
     - +3.267 / +5.197 ns
     - 0 or more
   * - flat hold, func / shift
     - +0.134 / +0.250 ns
     - +0.044 / +0.065 ns
     - 0 or more
   * - latest edge pin from the tclk port
     - 3.594 ns (``edge_fine[888]``)
     - 1.501 ns
     - at most 3.77 ns
   * - tclk insertion delay
     - 2.769 ns
     - 1.176 ns
     - at most 5.1 ns
   * - tclk skew over every flop and macro clock pin
     - 0.404 ns
     - 0.165 ns
     - at most 0.8 ns

Utilization 62.6% of the top (62% within a point) and 67.4% of the tile;
hold cells 1.26% of the top's cell area and 0.29% block-wide; the tiles 20
um apart. The timing views agree with flat timing within 2.6 ps at every
interface, and the check fails on the bad view. The pin order and scan
description scripts stop on each of their three faulty layouts.

The stricter antenna deck
-------------------------

A stricter copy of the kit's antenna deck, which counts a driver only
where it joins the net (made at run time outside the repository, not
committed), was run with KLayout on three GDS files of the top, on one
thread:

.. list-table::
   :header-rows: 1

   * - layout
     - diodes
     - markers
     - time
   * - ``top_signoff_2`` (strip 320 um)
     - 3,048 beside the tiles, 58 from repair
     - 0
     - 26 min
   * - strip 228.22 um (``top_strip_2``)
     - from repair only
     - 0
     - 23 min
   * - this layout
     - 65, from repair only
     - 0
     - 26 min

So the diodes that antenna repair places are enough for this deck too. A
fourth run, on this layout with its 65 diodes taken out of the DEF and the
GDS streamed again from it, gave 34 markers in 27 minutes (rules Ant.b on
Metal3 to TopMetal2, cumulative ratios over the limit), so the deck does
see nets that lack a diode, and the 65 are the ones that need it.
