Top sign-off 2: SIGNOFF PASS
============================

Two full sign-off runs of the top on the routed database of ``top_route_4``
(table macros 2.0 um apart, run ``top_drc_1``), with the tile of
``tile_signoff_3`` inside and the RTL frozen at commit d6e633f. The first
run, on the flow of commit 903de11, wrote the figures::

    signoff run signoff/tg_top.toml --record --out build/signoff/tg_top -j 6

It took 34 minutes on six cores. Every check passed but the record, which
failed only because the open row ``tg_top:record`` still stood in
``signoff/pending`` with nothing under it. With the row taken off, the
second run on the same layout passed::

    signoff run signoff/tg_top.toml --out build/signoff/tg_top -j 6

It took 33 minutes. Against ``top_signoff_1``, DRC is clean (NW.b1 was
5,126 markers), the crossings pass 11 of 11 and the record compares its
18 figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_1
     - top_signoff_2
   * - setup slack, slow
     - +0.098 ns
     - +0.495 ns (FIFO read pointer to head word)
   * - hold slack
     - +0.025 ns
     - +0.049 ns
   * - die
     - 2649.6 x 2404.1 um
     - 2663.52 x 2449.44 um
   * - cell area (standard cells of the top)
     - 692,041 um2
     - 697,348 um2
   * - power, workload at typical
     - 250.8 mW
     - 252.2 mW
   * - static IR drop, VDD and VSS
     - 0.21%
     - 0.24% and 0.22%
   * - coverage, lines and branches
     - pass
     - 99.6% and 99.5%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC
     - NW.b1, 5,126 markers
     - clean, 862 rules

The same layout, flat across both levels with the project's own checks
(``make check-flat-timing check-targets``):

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
     - target
   * - worst setup, func and shift
     - +0.348, +2.743 ns
     - +3.146, +5.153 ns
     - 0 or more
   * - worst hold, func and shift
     - +0.123, +0.299 ns
     - +0.041, +0.059 ns
     - 0 or more
   * - tclk insertion delay
     - 2.708 ns
     - 1.159 ns
     - at most 5.1 ns
   * - tclk skew
     - 0.439 ns
     - 0.183 ns
     - at most 0.8 ns
   * - latest edge pin from the tclk port
     - 3.541 ns
     - 1.482 ns
     - at most 3.77 ns
   * - hold cells
     - 1.09% of the top, 0.26% block-wide
     -
     - under 2%
   * - utilization
     - tile 67.4%, top 55.1%
     -
     - 68%, 62%

Verdict lines of the second run
-------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  crossings    11 of 11 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  corners      12 of 12 items passed, 156 s
    PASS  slack        45 of 45 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  exceptions   3 of 3 items passed, 408 s
    PASS  clocks       16 of 16 items passed, 409 s
    PASS  constrained  19 of 19 items passed, 410 s
    PASS  bench        16 of 16 items passed, 411 s
    PASS  sdc          21 of 21 items passed, 467 s
    PASS  routing      5 of 5 items passed, 644 s
    PASS  lvs          12 of 12 items passed, 738 s
    PASS  power        4 of 4 items passed, 821 s
    PASS  macros       15 of 15 items passed, 839 s
    PASS  coverage     3 of 3 items passed, 865 s
    PASS  ir           2 of 2 items passed, 901 s
    PASS  gatesim      24 of 24 items passed, 1205 s
    PASS  mutants      2 of 2 items passed, 1944 s
    PASS  drc          3 of 3 items passed, 1996 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tg_top: 31 passed; not applicable: frozen, rebuilt, faults

Not checked
-----------

- Survivors of the mutation check, five at the top and three in the tile,
  are within the bars and have not all been shown to be invisible at the
  ports.
- The scan chains' length of 791 flops against the plan's 600 is an own
  check and stays open in ``signoff/pending``.
