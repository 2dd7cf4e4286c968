Release 1.2
===========

Release 1.2 is commit bbd0b10. It adds the memory test of the 18 table
macros (specification, Memory test) to release 1.1, whose tile it keeps
byte for byte. ``make release`` ran on a clean clone of that commit, with an
empty build folder and an empty HOME and the shared lock beside the clone,
and exited 0 after 3,615 s, while a CI run went on beside it. It built both
levels from the RTL, ran the sign-off command under its release bars, the
memory test's power and IR drop on the top's second configuration, every
own check, the rebuild of release 1.0's top from its commit, and the
hand-off set:

::

    PASS  build of both levels
    PASS  sign-off tg_tile: SIGNOFF PASS tg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  sign-off tg_top: SIGNOFF PASS tg_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  sign-off tg_top_memtest, power and IR drop of the memory test
    PASS  check-reset-x ... check-compare-rule-case (all 21 own checks)
    signed off: every level and check passed
    PASS  release 1.0's abstract fails the strap check: FAIL  strap access: 126 of 126 edge entries are blocked on TopMetal2

The top's record check passed all 21 figures against runs/signoff.csv,
and the routed top's DEF and netlist came out byte for byte those of the
recording run. Release 1.0's top was rebuilt from commit c72d59e with the
checksums of its MANIFEST. Both sign-off runs of the release noted that
the kit's extra DRC rules are not run on a release of over 10,000 cells,
and that density was not checked. The top's DRC with all 862 rules ran on
the same layout in the recording run: 0 violations.

Figures
-------

- tile: release 1.1's, byte for byte (``make check-tile-frozen``), setup
  +0.205 ns, hold +0.115 ns, 28.46 mW, 68.0% routed;
- top: 2663.52 x 2188.62 um (5,829,475 um2, goal at most 5,850,000), setup
  +0.048 ns, hold +0.038 ns, 264.87 mW with the four tiles on the workload
  run, 637,586 um2 of cells (62.8%), 3.79 m of wire, IR drop 0.21% on VDD
  and 0.22% on VSS, coverage 99.72% of lines and 99.65% of branches,
  mutants 29 of 30 and 19 of 20, 22,159 cells at synthesis;
- memory test session: 395.15 mW (each macro access counted at both of
  the macro's clock pins by the kit's model), IR drop 0.32% on VDD and
  0.16% on VSS, against the top's share of 1.5%;
- flat across both levels: setup +0.044 ns at slow and hold +0.026 ns at
  fast in functional mode; shift and capture setup +0.078 ns at slow,
  hold +0.064 ns at fast;
- latest edge pin 3.646 ns at slow and 1.501 ns at fast against 3.77 ns;
  tclk insertion 2.764 / 1.163 ns and skew 0.427 / 0.177 ns;
- hold cells 1.41% of the top and 0.35% block-wide, none in the tile;
- tiles 20 um apart; 59 supply straps reached on TopMetal2 from both edges;
- bench figures: one vector every 2.0 clocks, 4 edges a clock, latency 10
  clocks; memory test 22,272 accesses a macro, 22,383 clocks from the last
  packet to the release.

Against release 1.1 (``release_1_1``) the die is 1.6% larger and the top's
cells 12.3% more. Flat setup is 220 ps lower and flat hold 17 ps lower; the
top's sign-off setup fell from +0.561 ns to +0.048 ns, on the memory test's
compare, positive at every corner and in every mode.

CI ran on a clean clone of the same commit, with an empty HOME, beside the
release run: ``ci: 36 passed, 0 failed`` in 1,040 s. The run before it, on
commit 3c755e0, failed two steps, the tile's check against release 1.1 and
its bad case, because a clean build has no scan description of the tile
until the hand-off; commit bbd0b10 builds it first.

Hand-off set
------------

The MANIFEST of ``build/handoff``, which ``sha256sum -c MANIFEST`` checks in
a received copy:

::

    86c3041a77de51791e705db8e7c9acd8a0fc5d5c1079813c2f927264a99c636f  tg_top.gds
    7b7e555f4ed2c0f9f43ccb5d7a52e8cb346906ec992af3987b0c1a4e4d285dec  tg_top.lef
    7ca3ce8f0c8e133cd4ac06e5d50034bee96634403bb11235c6d573bb802ce531  tg_top_slow.lib
    da7695ced46e5b34939ae6bbd10f3d52940a82b9431e02ea7d91180c1b6c1220  tg_top_typ.lib
    4324794f731b05b32963c764adde89319cbca3167b8337371dc27e84c1897ff1  tg_top_fast.lib
    fed025bd1f02fc037f74af1888b1050cae53ed5f82879a0e7130172fc3f45776  tg_top.v
    1a96af381b7ada382f14b5cda813f2e7c0082d384e018721bdd6ae5e3344427b  tg_tile.v
    6069759f4298d6839d2604e0baaba0309c31af31bf4ea30d2cf774d071da585f  tg_top_slow.spef
    cd1940f529de139f2d093739bc9229b1a86ef9e6be975f92fc0ce3f6ce258930  tg_top_typ.spef
    6d57838bdec8f69f802e123af93d9574528e68076fdf528d367a9275cd8e4c56  tg_top_fast.spef
    a23fde46d63bd88a24c802aa12f617468a55ccc3d771469c76cc713b29a9e3bc  tg_tile_slow.spef
    86ad7a5b5ca59336700fcdc91639b992d6429215a24bece16060f8daea548efb  tg_tile_typ.spef
    8bab1e8f49a62ac76782c4f060a002b6644e351ecc3246c5d8b1020c717ebfee  tg_tile_fast.spef
    82d4311818d715b79ad26101cc7a5b342be4352c40eea727d45935a804ba3f9f  tg_tile_slow.lib
    4b66b46f8ad2232af14dfff344c2da29d15ab177a8550bf764fbb93b18279ac8  tg_tile_typ.lib
    aaa05daef2280c095e9e7b7d3ddd9e620fb79535c6ac2c626ef52fdebde551f6  tg_tile_fast.lib
    aa231be1d3ee0df8d0cd6a700b7e4fd362a68439344d11cb484ff5140efdbc52  tg_top.func.sdc
    2f6e561c12e315003d44e7b0983245565714a56a55e979e819e073e6f8f8ad8d  tg_top.shift.sdc
    a77f09ed8906154ea30cb220f9429eda451a29509ecec02b8edc66d569b5934e  tg_top.capture.sdc
    12cc9f481643cad8e69849b04962e83134c9725757e4d682e53d989ad0ea36c6  tg_top_pin_order.tsv
    0ede7bf7334771e0d8dc95e83fe4f97c45d03061b0be97827a4c7ec774393fb8  tg_top_scan_chains.txt
    9d5f4dd2975952c713a877b5b36428cc0a3abbc3a7c8debdf08426a8130d3442  spec.rst
    7dd3ce9c747b3a696fda3c1f7e7ba43e5da42697fe04d23a42daf49f443a8016  interface.rst
    b69566ce6ce1bb89f703d1000c6e6e806f224bb0af889ae5faae256d053aca1c  integration.rst
    370951bb834c80676407f7701e4ab5fd8ac65eab917fa89d13b3d8d760100b17  tg_model.sv
