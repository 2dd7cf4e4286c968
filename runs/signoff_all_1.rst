Sign-off all 1: make signoff from a clean checkout
==================================================

``make signoff`` on a fresh clone of commit a9e15ab, with an empty build
folder, rebuilt both levels from the RTL to GDS and views, ran the sign-off
command in full on the tile and on the top, and ran the project's own
checks::

    git clone ... && make signoff NUM_CORES=4

It took 60 minutes on this machine (sign-off with eight jobs). Every level
and check passed::

    SIGN-OFF SUMMARY
    PASS  build of both levels
    PASS  sign-off tg_tile: SIGNOFF PASS tg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    PASS  sign-off tg_top: SIGNOFF PASS tg_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  check-reset-x
    PASS  check-scan-tile
    PASS  check-scan-top
    PASS  check-equiv-tile
    PASS  check-equiv-top
    PASS  check-flat-timing
    PASS  check-targets
    signed off: every level and check passed

The rebuilt layouts gave the same sign-off figures as ``tile_signoff_3``
and ``top_signoff_2`` (the record check compares them with
``runs/signoff.csv`` within 2%), and the same flat figures: latest edge pin
3.541 ns at slow and 1.482 ns at fast, insertion 2.708 ns and 1.159 ns,
hold cells 1.09% of the top.

This run is the first on the bench of commit f0ac016 (``mutants_1``). The
tile's mutation check now catches 30 of 30 mutants and 18 of 20 in control
logic (one more proved equivalent), against 29 of 30 before; the top's
stays at 27 of 30 and 18 of 20. The remaining survivors are worked through
in ``mutants_1``. Coverage of the tile's bench instance is 99.3% of lines
and 99.0% of branches.

A first attempt of this run, on commit c97590c, counted the tile's passing
verdict as a failure, because ``make signoff`` compared the verdict line
with ``SIGNOFF PASS`` exactly while the command adds the level's name and
counts. Commit a9e15ab matches the line's start instead.
