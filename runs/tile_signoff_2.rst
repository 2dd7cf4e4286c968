Tile sign-off 2: SIGNOFF PASS
=============================

The full sign-off run of the tile, on the routed database of
``tile_route_1`` and the RTL, bench and configuration of commit 3486ed0::

    signoff run signoff/tg_tile.toml --record --out build/signoff/tg_tile -j 6

It took 31 minutes on six cores. Against ``tile_signoff_1`` three things
changed: the tile's bench runs all twelve runs of the top's bench (the first
run had the workload alone, which left 14 branches of the tile unreached and
22 of 30 mutants caught), the bench no longer calls a recursive function,
and the RTL lost the internal assertions that fired from a random start
before the first reset. The bench was also strengthened against the top's
surviving mutants.

Verdict lines
-------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 21 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 64 s
    PASS  crossings    2 of 2 items passed, 93 s
    PASS  equiv        5 of 5 items passed, 211 s
    PASS  lvs          9 of 9 items passed, 562 s
    PASS  parasitics   3 of 3 items passed, 711 s
    PASS  electrical   19 of 19 items passed, 711 s
    PASS  corners      12 of 12 items passed, 711 s
    PASS  slack        42 of 42 items passed, 712 s
    PASS  rtl          5 of 5 items passed, 722 s
    PASS  routing      5 of 5 items passed, 830 s
    PASS  exceptions   3 of 3 items passed, 1162 s
    PASS  constrained  19 of 19 items passed, 1162 s
    PASS  clocks       10 of 10 items passed, 1162 s
    PASS  sdc          20 of 20 items passed, 1164 s
    PASS  bench        15 of 15 items passed, 1197 s
    PASS  power        3 of 3 items passed, 1432 s
    PASS  coverage     3 of 3 items passed, 1469 s
    PASS  ir           2 of 2 items passed, 1499 s
    PASS  gatesim      24 of 24 items passed, 1575 s
    PASS  mutants      2 of 2 items passed, 1801 s
            note: survivor 7 (all): rtl/tg_group_control.sv:43: 'state == RUN' stuck at 1 in 'state == RUN && clock_next == phase[23:16]', in the logic of u_control.start_soon
            note: survivor 103 (control): rtl/tg_launch_pipeline.sv:82: u_launch.stage_valid[4] inverted as the condition of 'if (stage_valid[4]) begin', in the logic of u_launch.late_base
            note: survivor 104 (control): rtl/tg_group_control.sv:46: '!link_reset' stuck at 1, in the logic of u_control.pop
    PASS  drc          3 of 3 items passed, 1863 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_vector_interval_clocks=2 bench_edges_per_clock_max=4 bench_edge_latency_clocks=10 synth_cells=28831 die_area_um2=7.9573e+05 core_area_um2=7.8134e+05 cell_area_um2=5.4232e+05 wire_length_um=1.7337e+06 power_mw=34.214 period_ns=6.666 setup_slack_ns=0.39651 hold_slack_ns=0.10901 timed_endpoints=20408 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tg_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Three mutants survive, within the bars (27 of 30 or better over all
modules, at least 14 of 20 in control logic). Whether a port-level test can
catch them has not been analysed yet, so they stand as survivors.
