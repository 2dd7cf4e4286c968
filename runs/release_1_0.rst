Release 1.0
===========

Release 1.0 is commit c72d59e: the frozen RTL (d6e633f), the tile of
632.16 x 1304.10 um and the top at its outline of 2663.52 x 2358.72 um
(``top_strip_2``), both through their ECO stages. ``make release`` ran on a
fresh clone of that commit with an empty build folder::

    git clone ... && make release NUM_CORES=4

It rebuilt both levels from the RTL, ran the sign-off command with its
release bars (``--release``, in which nothing may stand open; the pending
list is empty) on the tile and on the top, ran the project's own checks and
wrote the hand-off set. It took 40 minutes on this machine (sign-off with
eight jobs) and exited 0.

Verdicts
--------

::

    SIGN-OFF SUMMARY
    PASS  build of both levels
    PASS  sign-off tg_tile: SIGNOFF PASS tg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  sign-off tg_top: SIGNOFF PASS tg_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  check-reset-x
    PASS  check-scan-tile
    PASS  check-scan-top
    PASS  check-equiv-tile
    PASS  check-equiv-top
    PASS  check-flat-timing
    PASS  check-targets
    PASS  check-models
    PASS  check-models-case
    signed off: every level and check passed

The top's 31 checks: lock, design, size, placement, grid, structure,
antenna, parasitics, corners, electrical, slack, crossings, rtl, equiv,
clocks, exceptions, constrained, sdc, bench, power, routing, macros,
coverage, drc, gatesim, ir, lvs, mutants, levels, goals (the die area
within 6,400,000 um2 among them) and record. The record check held every
main figure of both levels within 2% of ``runs/signoff.csv``.

Both runs noted that the kit's extra DRC rules are not run on a release of
over 10,000 cells, and that density was not checked; these notes stood in
the earlier sign-off runs too.

Figures
-------

The figures equal those in the README and in ``top_signoff_3``:

- tile: setup +0.244 ns, hold +0.111 ns, 34.25 mW, 545,938 um2 of cells;
- top: die 6,282,498 um2, setup +0.795 ns, hold +0.048 ns, 249.1 mW,
  644,907 um2 of cells, 3.09 m of wire;
- flat across both levels: setup +0.348 ns, hold +0.044 ns (func, fast),
  shift setup +2.656 ns at slow;
- latest edge pin 3.594 ns at slow and 1.501 ns at fast against 3.77 ns;
  tclk insertion 2.769 / 1.176 ns and skew 0.404 / 0.165 ns;
- utilization 67.4% of the tile and 62.6% of the top; hold cells 1.26% of
  the top and 0.29% block-wide;
- timing views within 2.6 ps of flat timing.

Hand-off set
------------

``build/handoff/MANIFEST`` of the run (``sha256sum -c MANIFEST`` in the
folder checks a received copy)::

    db588d780199177347f6ed46805f83e52791093dfb026d69d165e589e083a4a9  tg_top.gds
    527d040801ab8aeeff17f74a62ed96ab5b8aa54e153a78837eb908295927c93d  tg_top.lef
    0428831faf356cc5bf5ab3e15945e1c0926ae6161f30cd000c266304243109dc  tg_top_slow.lib
    42dfeb648c01c1aed86c264f69033ac5efe57db806125ffcd2fa13640d139755  tg_top_typ.lib
    a61684b054a613e4b9ab3d96c9a183222368f3167a20aa2227c22529cba1c4a6  tg_top_fast.lib
    e2ac73116208abae9ea41f5af7766d4967daba399295ef729f9bc629ad1155a9  tg_top.v
    11f9f3a3ae0e0a0bf0646450f3a1ee618eb322a43845b109f7698816fb20ab3d  tg_tile.v
    25e41c120bba8a9fd44d2e5f1eaa1d265116af6dd1daf64852a0ae23e18e5cfd  tg_top_slow.spef
    fc74c222a3ef131178a307bbf4c9e8bc38ccc0e292ed2eebcf472ee6912366cd  tg_top_typ.spef
    8732195423457e9a52771310a961d342cb9fdd9a4b794bf5a4f136fd07da9e13  tg_top_fast.spef
    f393dd5830d5235089119717e013c7c869902d1964d1c911325da432256161b0  tg_top.func.sdc
    4b757bdc6dda52ace6e8d15e02325de6ecba4aabb57646a40fdcc1a1e30b5e5b  tg_top.shift.sdc
    b5a571c11e408907978cd7243f0f9b075cb970d6cafabd66923c09b76b7657fc  tg_top_pin_order.tsv
    2bdf0bc87d312bd83089686ed18f293ce7f7c085e961dc6a81334f3ed736d8f8  tg_top_scan_chains.txt
    e507132b352ea24112c042d925f6fc0636f4a7314e7868f79b67aa038f0a92d1  spec.rst
    b17e49d2e30cf7f9029c0c538a78521c4487bc76273ee4b1fd29f2afc589aa51  interface.rst
    5f1e4ae5e78313406720be554d459deb16c7b97d7f10e3591c6d7d5e88da0666  integration.rst
    6825e9fbf63737c1cbda9b5016d744e8268dd4c46ef97f802529179b8cbe113f  tg_model.sv

Against the build that ``top_signoff_3`` signed off, made in another
folder from commit b7a6e7a, the final DEF and every file of the set but
three are the same byte for byte: the netlists, the SPEF of each corner,
the LEF, the Liberty views, both SDCs, the pin order, the scan description,
the interface document and the model. The GDS differs in the date in its
header, and the specification and the integration notes by the edits of
the commits between.

What the release does not hold
------------------------------

- The later commits that add the probe bench and the proofs of the two
  mutants that no bench can see (``mutants_2``) change neither the RTL nor
  the layout; they are not part of this run. By the design's own bench,
  which binds at a release, the top's mutant check catches 27 of 30 and 18
  of 20, above both bars.
- The edge-output rule rests on 2.7 ns for the vernier's setup, which chip
  integration has still to confirm (the integration notes, Clocks).
- The repository keeps no tags; the README names the commit.
