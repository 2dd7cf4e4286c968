Release 1.1
===========

Release 1.1 is commit 49aa7da. Against release 1.0.1 it brings the tile
from 632.16 x 1304.10 um to 632.16 x 1137.78 um (719,259 um2) and the die
from 6,282,498 um2 to 5,738,820 um2, with the same function, ports and
targets (specification, Area):

- the tile's RTL: the even channels write their event queues one clock
  early from the adder's sum register, the free ranks are built in the
  insertion clock, an entry releases by a compare with the number of this
  clock, and only the odd channels' enables are held for the adders'
  second clock; 4,310 flops become 3,550 (``tile_area_2``);
- the top's RTL: the strip registers go, and the tile's read request waits
  one register in the group's slice, so the latency stays 10 clocks
  (``top_area_1``);
- the tile's floorplan: 299 rows, one site of margin at the west and east
  edges, a row at the north and south edges, and a buffer of its own on
  every switching port;
- the top's floorplan and flow: a strip of 192 um, area recovery after the
  clock tree, scan segments rounded so that every tclk chain stays within a
  flop of its share, no clock tap where a strip half has no register;
- checks: the tile lockstep against release 1.0.1's tile, the proof of the
  tile's mutant ``late_base_enable`` (``mutants_4``), the area account
  (``tile_area_1``); the frozen check against release 1.0 stays with
  release 1.0.1's commit.

The RTL is frozen at 4b5f0b5. The bench and the model are those of release
1.0.1.

``make release`` ran on a fresh clone of that commit, with ``../shared``
beside it for the lock check and an empty HOME and build folder::

    git clone ... && make release

It rebuilt both levels from the RTL, ran the sign-off command with its
release bars (``--release``; the pending list is empty) on the tile and on
the top, ran the project's own checks, rebuilt release 1.0's top from its
commit for the strap check's bad case, and wrote the hand-off set.
It took 44 minutes on this machine (sign-off with eight jobs) and exited 0.

A first run, on commit 4291afb, failed one item: the top's record check,
``power_mw: 215.74, recorded as 101.89 (within 2.04)``. The top's figures
had been recorded in a run whose tile sign-off stood in another folder, so
that run counted the top without its four tiles (101.89 mW) and failed
its own levels and LVS checks for the same reason. Every other check of
both levels and every own check passed in that first run. The power figure
was recorded again with the tiles' runs in place (``--only power
--record``, 215.74 mW), and commit 49aa7da carries it.

The rebuilt tile and top are byte for byte those of the runs in
``tile_area_2`` and ``top_area_1`` (final DEFs and synthesized netlists
compared by SHA-256), so the figures of those records and of
``runs/signoff.csv`` hold for the release.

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
    PASS  check-tile-lockstep
    PASS  check-tile-lockstep-case
    signed off: every level and check passed

    tg_top/final/tg_top.v: OK
    tg_tile/final/tg_tile.v: OK
    tg_top/views/tg_top.lef: OK
    tg_top/final/tg_top_slow.spef: OK
    PASS  release 1.0's abstract fails the strap check: FAIL  strap access: 126 of 126 edge entries are blocked on TopMetal2

Release 1.0's top, rebuilt from commit c72d59e in the run, matched the
checksums of its own MANIFEST, so release 1.0 is still buildable from its
commit. Both sign-off runs of the release noted that the kit's extra DRC
rules are not run on a release of over 10,000 cells, and that density was
not checked. Each level's DRC with all 862 rules ran on the same layout,
byte for byte, in the recording runs (``signoff run ... --record``): 0
violations on the tile and on the top, the top's taking 4,181 s.

Figures
-------

- tile: 632.16 x 1137.78 um (719,259 um2, goal at most 720,000), setup
  +0.205 ns, hold +0.115 ns, 28.46 mW, 485,087 um2 of cells (68.0%),
  27,183 cells at synthesis with 3,550 flops, IR drop 0.12% on VDD and
  0.08% on VSS, mutants 30 of 30 and 18 of 20, coverage 99.2% of lines and
  99.1% of branches of its RTL;
- top: 2663.52 x 2154.60 um (5,738,820 um2, goal at most 5,850,000), setup
  +0.561 ns, hold +0.052 ns, 215.74 mW with the four tiles, 567,523 um2 of
  cells (61.2%), 3.05 m of wire, IR drop 0.21% on VDD and 0.17% on VSS,
  mutants 29 of 30 and 19 of 20 with the probe bench, coverage 99.6% of
  lines and 99.5% of branches;
- flat across both levels: setup +0.264 ns at slow and hold +0.043 ns at
  fast in functional mode; shift and capture setup +1.896 ns at slow, hold
  +0.053 ns at fast;
- latest edge pin 3.601 ns at slow and 1.483 ns at fast against 3.77 ns;
  tclk insertion 2.718 / 1.146 ns and skew 0.393 / 0.162 ns;
- hold cells 1.66% of the top and 0.38% block-wide, none in the tile;
- tiles 20 um apart; 58 supply straps reached on TopMetal2 from both edges;
- bench figures: one vector every 2.0 clocks, 4 edges a clock, latency 10
  clocks.

Against release 1.0.1 (``release_1_0_1``) the tile is 12.8% smaller and the
die 8.7% smaller. Flat setup is 84 ps lower and flat hold 1 ps lower; the
top's sign-off setup fell from +0.795 ns to +0.561 ns and the tile's from
+0.244 ns to +0.205 ns, both positive at every corner and in every mode.

Hand-off set
------------

The MANIFEST of ``build/handoff``, which ``sha256sum -c MANIFEST`` checks in
a received copy:

::

    edcd1b90e73c9fba14d13951ed154dc2df279a1d9d27e04c954227327df8cb53  tg_top.gds
    4b58dafdc6c99eda1427c21015228f74a34b6074fa053de915b87d3f7884e966  tg_top.lef
    124b4d2ef4faa7a4eccd192aa8c9f7a9e19460aaa38cf8cb7f1b36a848b5e437  tg_top_slow.lib
    f5109ae321a63412136080af22ebebef84ebee41cb0bb1fecaa47b5ada2ef679  tg_top_typ.lib
    d46fad01ef8a1aae6eb2da8eb7b0177fbb1f47a7fc0f64dbf376e8c7e0ee2634  tg_top_fast.lib
    8504aa447e7e2403f27c6bc009b987bfcd8ac6b4dd2053c25234723b918f5392  tg_top.v
    1a96af381b7ada382f14b5cda813f2e7c0082d384e018721bdd6ae5e3344427b  tg_tile.v
    0b9ae3f0884885fa60f26af909ee0c24545a08fac3683f6d228e1c5b9c83c235  tg_top_slow.spef
    4abce02b333a7ff66cba918c55b0170dfa58fdee098c6d7e6e3a626b8f661a08  tg_top_typ.spef
    bcd8dbbc22de30835bc1e7d2d70bbe7be7b2b08115d89202e6fa5e6678ac8030  tg_top_fast.spef
    a23fde46d63bd88a24c802aa12f617468a55ccc3d771469c76cc713b29a9e3bc  tg_tile_slow.spef
    86ad7a5b5ca59336700fcdc91639b992d6429215a24bece16060f8daea548efb  tg_tile_typ.spef
    8bab1e8f49a62ac76782c4f060a002b6644e351ecc3246c5d8b1020c717ebfee  tg_tile_fast.spef
    82d4311818d715b79ad26101cc7a5b342be4352c40eea727d45935a804ba3f9f  tg_tile_slow.lib
    4b66b46f8ad2232af14dfff344c2da29d15ab177a8550bf764fbb93b18279ac8  tg_tile_typ.lib
    aaa05daef2280c095e9e7b7d3ddd9e620fb79535c6ac2c626ef52fdebde551f6  tg_tile_fast.lib
    bc1ecb6fcbf5cf8ae118d14a76e5ca55c8b4876f9f945fe7147ca8dceb655a5a  tg_top.func.sdc
    fc201c6cbfedfb1414e2463b207d151a21f2f543504cd9cb9ccf1bd4bae5a473  tg_top.shift.sdc
    6fde7de69822b3717db5e9c61f42dd926aa8509743595742ac195ac12d13cf76  tg_top.capture.sdc
    7a1b88363862a6229703ccadb324c2eaae0a1dbeb9a0cfb28fc2da77a612c517  tg_top_pin_order.tsv
    8ea53b0517812c3a92cab8cdda2437875491d4630310dccc0dd4132d88a57e4b  tg_top_scan_chains.txt
    599dcb571593434cbc45f119bcb5ad87c9cb7e1d482020b74ed454e728c2066d  spec.rst
    b17e49d2e30cf7f9029c0c538a78521c4487bc76273ee4b1fd29f2afc589aa51  interface.rst
    bfea9c6837148e773ec83853d3234f7a43408f34e9fa2a568d90e753f18f97db  integration.rst
    6825e9fbf63737c1cbda9b5016d744e8268dd4c46ef97f802529179b8cbe113f  tg_model.sv
