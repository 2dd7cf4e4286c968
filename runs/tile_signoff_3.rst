Tile sign-off 3: SIGNOFF PASS on the taller tile
================================================

The full sign-off run of the tile after the edge-output changes and the
outline of 343 rows (``targets_2``), on the RTL and configuration of
commit d6e633f::

    signoff run signoff/tg_tile.toml --record --out build/signoff/tg_tile -j 6

It took 22 minutes on six cores and passed. The figures in
``runs/signoff.csv`` were renewed by the run.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_signoff_2
     - tile_signoff_3
   * - synthesized cells
     - 28,831
     - 28,875
   * - die area
     - 0.796 mm2
     - 0.824 mm2
   * - cell area
     - 542,324 um2
     - 545,938 um2
   * - setup slack
     - +0.397 ns
     - +0.244 ns
   * - hold slack
     - +0.109 ns
     - +0.111 ns
   * - power
     - 34.21 mW
     - 34.25 mW

Setup fell by 0.15 ns because the edge outputs now have 1.02 ns from the
mean clock arrival to the pin, against 3.17 ns before.

Verdict lines
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 15 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  equiv        5 of 5 items passed, 91 s
    PASS  crossings    2 of 2 items passed, 359 s
    PASS  rtl          5 of 5 items passed, 362 s
    PASS  routing      5 of 5 items passed, 766 s
    PASS  electrical   19 of 19 items passed, 819 s
    PASS  parasitics   3 of 3 items passed, 820 s
    PASS  corners      12 of 12 items passed, 820 s
    PASS  slack        42 of 42 items passed, 820 s
    PASS  power        3 of 3 items passed, 1052 s
    PASS  coverage     3 of 3 items passed, 1053 s
    PASS  bench        15 of 15 items passed, 1058 s
    PASS  clocks       10 of 10 items passed, 1068 s
    PASS  exceptions   3 of 3 items passed, 1068 s
    PASS  constrained  19 of 19 items passed, 1068 s
    PASS  sdc          20 of 20 items passed, 1069 s
    PASS  lvs          9 of 9 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 1162 s
    PASS  mutants      2 of 2 items passed, 1300 s
    PASS  drc          3 of 3 items passed, 1322 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tg_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
