Release 1.3
===========

Release 1.3 is commit 4c0309c. It brings the block's power on the bench's
``workload`` run from 264.87 to 195.98 mW with the function, ports, pin
order, interface and outline of release 1.2 (specification, Power).
``make release`` ran on a clean clone of that commit, with an empty build
folder and an empty HOME and the shared lock beside the clone, and exited 0
after 4,451 s, while a CI run went on beside it. It built both levels from
the RTL, ran the sign-off command under its release bars with the power
goals, the memory test's power and IR drop on the tile's and the top's
second configurations, every own check, the rebuild of release 1.0's top
from its commit, and the hand-off set:

::

    PASS  build of both levels
    PASS  sign-off tg_tile: SIGNOFF PASS tg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  sign-off tg_top: SIGNOFF PASS tg_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  sign-off tg_tile_memtest, power and IR drop of the memory test
    PASS  sign-off tg_top_memtest, power and IR drop of the memory test
    PASS  the memory test's tile figure: each tile counts at 0.513 mW, its run gives 0.513 mW
    PASS  check-reset-x ... check-compare-rule-case (all 21 own checks, the top lockstep against release 1.2 among them)
    signed off: every level and check passed
    PASS  release 1.0's abstract fails the strap check: FAIL  strap access: 126 of 126 edge entries are blocked on TopMetal2

The top's record check passed all 21 figures against runs/signoff.csv,
and the routed top's DEF and netlist came out byte for byte those of the
recording run. Both sign-off runs of the release noted that the kit's
extra DRC rules are not run on a release of over 10,000 cells, and that
density was not checked. The top's DRC with all 862 rules ran on the same
layout in the recording run: 0 violations.

Figures
-------

- power on ``workload`` at typical: block 195.98 mW (goal at most 200),
  tile 22.10 mW (goal at most 24.0), 18 macros 51.00 mW, the top's own
  cells 56.58 mW; memory test session 283.84 mW with each tile at
  0.513 mW, its clock stopped (run ``power_2``);
- tile: 632.16 x 1137.78 um, setup +0.155 ns, hold +0.097 ns, 68.4% routed,
  IR drop 0.08% on VDD and 0.07% on VSS, 27,327 cells at synthesis,
  coverage 99.24% of lines and 99.06% of branches, mutants 30 of 30 and
  17 of 20;
- top: 2663.52 x 2188.62 um (5,829,433 um2, goal at most 5,850,000), setup
  +0.141 ns, hold +0.015 ns, 639,126 um2 of cells (62.9%), 3.81 m of wire,
  IR drop 0.20% on VDD and 0.16% on VSS, during the memory test 0.32% and
  0.14%, coverage 99.72% of lines and 99.65% of branches, mutants 29 of 30
  and 20 of 20 (26 of 30 and 18 of 20 by the design's own bench), 22,252
  cells at synthesis;
- flat across both levels: setup +0.096 ns at slow and hold +0.025 ns at
  fast in functional mode; shift and capture setup +1.838 ns at slow,
  hold +0.064 ns at fast;
- latest edge pin 3.761 ns at slow and 1.534 ns at fast against 3.77 ns;
  tclk insertion 2.826 / 1.178 ns and skew 0.431 / 0.166 ns;
- hold cells 1.41% of the top and 0.35% block-wide, none in the tile;
- tiles 20 um apart; 59 supply straps reached on TopMetal2 from both
  edges; the pin order file is release 1.2's byte for byte;
- bench figures: one vector every 2.0 clocks, 4 edges a clock, latency 10
  clocks; the top's ports equal release 1.2's at every edge of both clocks
  in twelve bench runs (``make check-top-lockstep``).

Against release 1.2 (``release_1_2``) the block draws 26% less on the
workload. Flat setup is 52 ps higher and flat hold 1 ps lower; the top's
sign-off setup rose from +0.048 to +0.141 ns and its hold fell from +0.038
to +0.015 ns; the tile's setup fell from +0.205 to +0.155 ns and its hold
from +0.115 to +0.097 ns. The edge outputs took 115 ps more, because the
tile's tree balances the side gates' branches (design review, P1).

CI ran on a clean clone of the same commit, with an empty HOME, beside the
release run: ``ci: 37 passed, 0 failed`` in 1,009 s.

Hand-off set
------------

The MANIFEST of ``build/handoff``, which ``sha256sum -c MANIFEST`` checks in
a received copy. The typical Liberty views carry each level's signed-off
workload power; the slow and fast views carry timing only.

::

    2ba19abc94ae55a599720623e31c64fb1f508aea64955d6f7ef54b01d86c75ee  tg_top.gds
    676492eb596a219c4c732aa065d7501673d88127510430e06ceab7d27ad798ae  tg_top.lef
    59358a1c2777c96264d5a63aa1c36a1769121e531baae90b59f4bc003fca5e99  tg_top_slow.lib
    d92492602482a34a932360ce3baaea5917974918b9f60d9173196c1e2e6fe31a  tg_top_typ.lib
    0a8f5f31da4f26c8ac0c081eaba96482470edd9cbde51a5aca62c5ce80b959ca  tg_top_fast.lib
    44f0241b25f6e8c85c03f2ae018d594ac483a08e3484cdc2177a0af5d9cca34f  tg_top.v
    ff5200b348a82079fa3fbcc930c82593193538bdf9014bda7e264fc06b5a8a8a  tg_tile.v
    80720f494dff3aeb9e382329e470e4ac7bd11bd685ccf58805ae777aa255b601  tg_top_slow.spef
    fcb6de9fa5e586278025c74525069e6501b202748f3e91a0c261c60311d696ed  tg_top_typ.spef
    95ca62873c93b2d9fc351942772f20e39677c62a728e8e6dcdd314c5e2d290b0  tg_top_fast.spef
    e3ef6bbd35cdb2edaaa28152d4bd9742026c3d172b81f2243368c793d64ee4b2  tg_tile_slow.spef
    963ee4063e311b1494da115fc0505f61c768077dd38215e73ca6e7627342c421  tg_tile_typ.spef
    00e1a16ed588dad9cabe445a55524523679460b859180b84488cd2e6116b02c3  tg_tile_fast.spef
    deb9a45c658c2add4c6557ac30b76793afffdd382b068d0ae0f564dbca9d67e9  tg_tile_slow.lib
    285c113a24b7142a7fb87e38a9b9ca54b79bc7507831c23114533aeb43e460b1  tg_tile_typ.lib
    885be167ed36f571e508ace80dd17ed4b46a2bbc5b66f2b8bea5809793c1d25b  tg_tile_fast.lib
    0f4ff30a788040e1704b920f685a30dddb0fec0e61a0ad531013276b069285b1  tg_top.func.sdc
    fdc3e2e0a4895dc437bddd9ccddeb9e4bf517e7590fd72b1d2cb541629800114  tg_top.shift.sdc
    a7fe6187e619407f486ab870455383f4442ffe737bf8f536e415104ea6ab9053  tg_top.capture.sdc
    12cc9f481643cad8e69849b04962e83134c9725757e4d682e53d989ad0ea36c6  tg_top_pin_order.tsv
    75abfb273bfde3996a6272daece48cb0627a6d5161f4ea3e77422f44c3fd5cd6  tg_top_scan_chains.txt
    d93a52e9adf942746083232e4dbb41e381447734efc07a29c9cbfc0a901547cf  spec.rst
    7dd3ce9c747b3a696fda3c1f7e7ba43e5da42697fe04d23a42daf49f443a8016  interface.rst
    2ea6621adbaf2f8715a09c0e873d3d07e0a6cd38d0432149f06dcaa7eec99754  integration.rst
    a9e5f0b5d2c68a13b706b93c9e60cb78c4121c7bd9814bf0c80df9486f076546  tg_model.sv
