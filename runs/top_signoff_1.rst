Top sign-off 1: first full run
==============================

The first full sign-off run of the top, on the routed database of
``top_route_1`` and the RTL and bench of commit 748d19f::

    signoff run signoff/tg_top.toml --out build/signoff/tg_top -j 6

It took 58 minutes on six cores, most of it in the DRC deck. 28 checks
passed. Three failed:

- crossings: the configuration listed no crossing yet. The entries were
  added afterwards (commit 274b2f1), and a crossings-only run on the same
  layout then passed 11 of 11 items.
- drc: 5,126 markers of rule NW.b1 (PWell width between NWell regions of
  different nets, at least 1.8 um), first at (2312.20, 2199.12) um, near
  the top of the strip below the macro row. The tile's own DRC is clean
  and its inside was not checked again. Not yet diagnosed.
- record: the top has no row in runs/signoff.csv yet; it is recorded once
  the run passes.

Verdict lines
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  placement    3 of 3 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 97 s
    FAIL  crossings    2 of 3 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  grid         7 of 7 items passed, 402 s
    PASS  bench        16 of 16 items passed, 598 s
    PASS  parasitics   3 of 3 items passed, 688 s
    PASS  electrical   19 of 19 items passed, 692 s
    PASS  corners      12 of 12 items passed, 696 s
    PASS  slack        45 of 45 items passed, 698 s
    PASS  rtl          6 of 6 items passed, 835 s
    PASS  clocks       16 of 16 items passed, 846 s
    PASS  exceptions   3 of 3 items passed, 846 s
    PASS  constrained  19 of 19 items passed, 846 s
    PASS  sdc          21 of 21 items passed, 850 s
    PASS  coverage     3 of 3 items passed, 1152 s
    PASS  lvs          12 of 12 items passed, 1201 s
    PASS  routing      5 of 5 items passed, 1273 s
    PASS  power        4 of 4 items passed, 1315 s
    PASS  macros       15 of 15 items passed, 1343 s
    PASS  ir           2 of 2 items passed, 1390 s
    PASS  gatesim      24 of 24 items passed, 1464 s
    PASS  mutants      2 of 2 items passed, 2836 s
    FAIL  drc          3 of 4 items passed, 3469 s
            fail rule/NW.b1: 5126 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2312.20, 2199.12) in tg_top, (1716.44, 2199.78) in tg_top, (2014.39, 2198.86) in tg_top and 5123 more
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_vector_interval_clocks=2 bench_edges_per_clock_max=4 bench_edge_latency_clocks=10 synth_cells=19167 die_area_um2=6.3699e+06 core_area_um2=6.1601e+06 cell_area_um2=6.9204e+05 wire_length_um=3.3066e+06 power_mw=250.79 period_ns=6.666 setup_slack_ns=0.097843 hold_slack_ns=0.024821 timed_endpoints=36479 exceptions=16 excepted_endpoints=2430 max_delays_ns=26.666
    SIGNOFF FAIL tg_top (not signed off): 28 passed; failed: crossings, drc, record; not applicable: frozen, rebuilt, faults
