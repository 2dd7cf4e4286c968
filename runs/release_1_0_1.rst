Release 1.0.1
=============

Release 1.0.1 is commit 3261453. Against release 1.0 it carries the top's
TopMetal2 supply straps out to the block's west and east edges and drops
the abstract's TopMetal2 obstruction (``top_straps_1``), times the scan
capture cycle as a third mode at both levels, adds the tile's SPEF and
Liberty at each corner and the capture SDC to the hand-off set, and checks
the link reset rule of the pop survivor (``mutants_3``). The RTL is still
the one frozen at d6e633f, and the main bench is unchanged.

``make release`` ran on a fresh clone of that commit with an empty build
folder::

    git clone ... && make release

It rebuilt both levels from the RTL, ran the sign-off command with its
release bars (``--release``, in which nothing may stand open; the pending
list is empty) on the tile and on the top, ran the project's own checks,
rebuilt release 1.0's top from its commit for the frozen check, and wrote
the hand-off set. It took 44 minutes on this machine (sign-off with eight
jobs) and exited 0.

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
    PASS  check-strap-access
    PASS  check-strap-access-case
    PASS  check-mutant-proofs
    PASS  check-link-reset-rule
    PASS  check-link-reset-rule-case
    signed off: every level and check passed

    PASS  frozen       19 of 19 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
    SIGNOFF PARTIAL tg_top_frozen (not signed off): 2 passed; not run: ...
    PASS  frozen: only TopMetal2 changed since release 1.0
    PASS  release 1.0's abstract fails the strap check: FAIL  strap access: 126 of 126 edge entries are blocked on TopMetal2

The frozen configuration runs only its lock and frozen checks, so its
verdict reads PARTIAL; ``make check-frozen`` passes on the frozen check's
own line. Its start, release 1.0's routed top, was rebuilt from commit
c72d59e in the run, and its netlists, abstract and slow SPEF matched the
checksums of release 1.0's MANIFEST.

Both sign-off runs noted that the kit's extra DRC rules are not run on a
release of over 10,000 cells, and that density was not checked. The top's
DRC with the extra rules (862 rules) ran on the same layout in a run of its
own (``signoff run signoff/tg_top.toml --only drc``, on commit 679c8ec,
whose final DEF is the same byte for byte): 0 violations, 1,476 s.

Figures
-------

- tile: setup +0.244 ns, hold +0.111 ns, 34.25 mW, 545,938 um2 of cells;
  capture mode setup +22.863 ns, hold +0.111 ns;
- top: die 6,282,498 um2, setup +0.795 ns, hold +0.048 ns, 249.1 mW,
  644,907 um2 of cells, 3.09 m of wire, IR drop 0.19% on VDD and on VSS;
  capture mode setup +2.659 ns, hold +0.061 ns;
- flat across both levels: setup +0.348 ns, hold +0.044 ns (func, fast);
  shift and capture setup +2.656 ns at slow, hold +0.065 ns at fast;
- latest edge pin 3.594 ns at slow and 1.501 ns at fast against 3.77 ns;
  tclk insertion 2.769 / 1.176 ns and skew 0.404 / 0.165 ns;
- utilization 67.4% of the tile and 62.6% of the top; hold cells 1.26% of
  the top and 0.29% block-wide;
- timing views within 2.6 ps of flat timing;
- mutants by the design's own bench, which binds at a release: 27 of 30
  and 18 of 20.

Only the top's TopMetal2 differs from release 1.0, so every figure above
but the capture mode's equals release 1.0's.

Hand-off set
------------

``build/handoff/MANIFEST`` of the run (``sha256sum -c MANIFEST`` in the
folder checks a received copy)::

    f0946e662d94f039c6b8cee3497daa811989e08cfc8fd36d2ac011c3fd794b22  tg_top.gds
    89ca91d8c4f4db7646bde7cac234666dce7b4b17f1f4fe0cdb8cfdfca99e2824  tg_top.lef
    49ec2392a78bf5c4f5529554556638f28c4a430eb1d1aec3c9f4cbf707feaf69  tg_top_slow.lib
    29a45d5031aa1f24def8c248fc913df3e400f6c62651e29b46d7f9fa7dab416e  tg_top_typ.lib
    dcd68b29239c2fb815fb173f885a3c9b46ecf2f03cc05548d82b398e7fe8b314  tg_top_fast.lib
    e2ac73116208abae9ea41f5af7766d4967daba399295ef729f9bc629ad1155a9  tg_top.v
    11f9f3a3ae0e0a0bf0646450f3a1ee618eb322a43845b109f7698816fb20ab3d  tg_tile.v
    d160fec9c20c93d21846210b9aed78654a45c22d07bf9fb6fdbfa35875864911  tg_top_slow.spef
    3a2d6bbd497f71a3c45d459aec5d7e270b723d21591c7ecc25da376a1c692a31  tg_top_typ.spef
    83b584783dfd75b227a2d5688fda3935831b1c6accba0aff95c0d9db4d0ed3ef  tg_top_fast.spef
    49b656b97a836d64ede842b598d17ad6e1adb182a58996d5ad08966d1bfbd5c8  tg_tile_slow.spef
    12bdf62fa722ab34f7bb5f82317b337e7577ae4f0a233bc462035f516c0cca93  tg_tile_typ.spef
    2689c67a252173c4129ed0e9404c7ea1af55f4fbe09274e4cd35a0c29ff431e4  tg_tile_fast.spef
    9653e6456a81ebe87779ee7d170bfe448d5638c9cc2366a938a94bf8a9d46205  tg_tile_slow.lib
    eb0adeeb0bd3cff78ae69f3f0e2bb65879e68f129defb61428fdb69a9faa8a05  tg_tile_typ.lib
    e02876904b4182c9343b702b98ade8d8a7f1036d342ca1ff20fa058a3f8d1c72  tg_tile_fast.lib
    f393dd5830d5235089119717e013c7c869902d1964d1c911325da432256161b0  tg_top.func.sdc
    4b757bdc6dda52ace6e8d15e02325de6ecba4aabb57646a40fdcc1a1e30b5e5b  tg_top.shift.sdc
    f6cd0003ef8abeef6b3d9668401e29dbf82aff9e7481ff3ba32d22f1020a10fb  tg_top.capture.sdc
    a26c4028483a0ea22122956abf8f3c9bbc696ad2c9f1e5383eed6e6c45387a0c  tg_top_pin_order.tsv
    41e90e7ae49c3e2db49166e7665eec67b6295398f30bbae7635856f4829076df  tg_top_scan_chains.txt
    6fc0ee556aaf721ec8cb9d6193f13ce884a52d08826949decadd22ac4db2b963  spec.rst
    b17e49d2e30cf7f9029c0c538a78521c4487bc76273ee4b1fd29f2afc589aa51  interface.rst
    f7b9b9eb8838d19c78065118eb6996b3aa1ae991c0a12d3c5d8506e56aa0814a  integration.rst
    6825e9fbf63737c1cbda9b5016d744e8268dd4c46ef97f802529179b8cbe113f  tg_model.sv

Against release 1.0, file by file:

- ``tg_top.gds``, ``tg_top.lef``: the supply straps reach both edges, and
  the abstract has no TopMetal2 obstruction.
- ``tg_top_slow.spef``, ``tg_top_typ.spef``, ``tg_top_fast.spef``: the
  extraction sees the new TopMetal2 pieces at the block's edges, so 3,823
  lines of the slow SPEF differ, each in its fifth or sixth digit (a
  coupling of 3.21138e-05 pF became 3.21156e-05). No net or node is new.
- ``tg_top_slow.lib``, ``tg_top_typ.lib``, ``tg_top_fast.lib``: written
  from those SPEFs, so table values differ in their last digits.
- ``tg_top_pin_order.tsv``: the supply pins' extents.
- ``tg_top_scan_chains.txt``: the capture protocol's lines (``period_ns``,
  ``capture one_clock``, ``hold``); chains and flops as before.
- ``spec.rst``: the capture cycle (Scan, Capture), the capture clocks in
  the clock table and the link reset rule (Resets).
- ``integration.rst``: the straps, the new files, the flat chip-level run
  and the capture cycle.
- New: ``tg_tile_slow.spef``, ``tg_tile_typ.spef``, ``tg_tile_fast.spef``,
  ``tg_tile_slow.lib``, ``tg_tile_typ.lib``, ``tg_tile_fast.lib`` and
  ``tg_top.capture.sdc``.
- Unchanged, byte for byte: ``tg_top.v``, ``tg_tile.v``,
  ``tg_top.func.sdc``, ``tg_top.shift.sdc``, ``interface.rst`` and
  ``tg_model.sv``.

What the release does not hold
------------------------------

- The edge-output rule rests on 2.7 ns for the vernier's setup, which chip
  integration has still to confirm (the integration notes, Clocks).
- The pop survivor's proof over the whole tile is still undecided; its
  proof holds for the group control under the link reset rule, which is
  now proved from the reset pins (``mutants_3``).
- The capture mode is timed, and its protocol is in the specification and
  the scan description. No pattern was generated or simulated in it.
- The repository keeps no tags; the README names the commit.
