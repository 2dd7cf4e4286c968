Release 1.5
===========

Release 1.5 is commit 09c7ce2. It repairs what a reset of one clock domain
alone does at the block's ports (specification, Release 1.5: reset
repairs), with the top laid out anew from its RTL and release 1.4.1's tile.
``make release`` ran on a clean clone of that commit, with an empty build
folder and an empty HOME and the shared lock beside the clone, and exited
0 after 7,205 s, while a CI run of the same commit went on beside it at
the lowest priority (42 passed, 2,142 s). It rebuilt release 1.4's tile
from commit 0c253fa and checked it against release 1.4's MANIFEST, applied
the tile's metal-only change, laid the top out from its RTL, ran the
sign-off command under its release bars with the power and die-area goals
and the tile frozen against release 1.4's, the memory test's power and IR
drop on the tile's and the top's second configurations, every own check,
the rebuild of release 1.0's top from its commit, and the hand-off set:

::

    PASS  build of both levels
    PASS  sign-off tg_tile: SIGNOFF PASS tg_tile: 31 passed; not applicable: macros, rebuilt, levels
    PASS  sign-off tg_top: SIGNOFF PASS tg_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  sign-off tg_tile_memtest, power and IR drop of the memory test
    PASS  sign-off tg_top_memtest, power and IR drop of the memory test
    PASS  the memory test's tile figure: each tile counts at 0.314 mW, its run gives 0.324 mW
    PASS  check-reset-x ... metal-eco-case (all 25 own checks, the top lockstep against release 1.4.1 among them)
    signed off: every level and check passed
    PASS  release 1.0's abstract fails the strap check: FAIL  strap access: 126 of 126 edge entries are blocked on TopMetal2

The routed top's DEF and netlist came out byte for byte those of run
``repairs_layout_1``, and the top's record check passed, 21 of 21 figures
against runs/signoff.csv. Both sign-off runs noted that the kit's extra
DRC rules are not run on a release of over 10,000 cells, and that density
was not checked; run ``repairs_layout_1`` ran all 862 rules on the top with
0 violations.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1 (``release_1_4_1``)
     - release 1.5
   * - power on ``workload``, typical
     - block 194.99 mW, tile 21.98 mW
     - block 194.67 mW, tile 21.98 mW
   * - memory test session
     - 164.67 mW, each tile at 0.314 mW (own run 0.324 mW)
     - 164.61 mW, each tile at 0.314 mW (own run 0.324 mW)
   * - tile setup, hold (sign-off)
     - +0.248 ns, +0.093 ns
     - +0.248 ns, +0.093 ns (the same tile)
   * - top setup, hold (sign-off)
     - +0.265 ns, +0.039 ns
     - +0.122 ns, +0.053 ns
   * - top's own cells, utilization
     - 651,088 um2, 62.9%
     - 648,341 um2, 62.6%
   * - IR drop, top, VDD and VSS
     - 0.25%, 0.16%
     - 0.17%, 0.20%
   * - IR drop, top during the memory test
     - 0.21%, 0.14%
     - 0.16%, 0.13%
   * - coverage with the design's bench alone, top
     - 98.75% lines, 98.60% branches
     - 98.76% lines, 98.62% branches
   * - mutants with the design's bench alone, top
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - revision word
     - ``0x0104_0001``
     - ``0x0105_0000``

Flat timing, the edge outputs, the clock and the hold cells are those of
run ``repairs_layout_1``, since the layout is the same.

MANIFEST
--------

The MANIFEST of ``build/handoff``. Against release 1.4.1's, the tile's
netlist, parasitics and Liberty views are byte for byte the same, and so is
the top's pin order; the top's GDS, abstract, netlist, parasitics, Liberty
views, SDC and scan description changed, with the documents and the
model.

::

    16933da5e86798d9897220d40b0d544386d19e838c831bfc4409f7c811a44a09  tg_top.gds
    9ea814ea2e624583da652f4d98ffb9686abb81c15d3f656d26ff4c1fd5975b65  tg_top.lef
    5364b75b2a1646f896f6d940ee62197ef64943150caa5a98aee6df52f2f46a45  tg_top_slow.lib
    535875b791f1ce88dc562dbbc00e07f7c41e99190ccd11d7edfd36234b2cc89e  tg_top_typ.lib
    f6a649a095e60bd5bc291340d5b5c915fb5d00ae0beeb2d64227c9889b49390c  tg_top_fast.lib
    455af96bc9322120626950202943111f49cce0e9225dbd9cb79fc8e247f0572b  tg_top.v
    5639bbabeeab5c181e07012c335b2244b4888db05a1b47393522b92d7cb01a1a  tg_tile.v
    161807e717ec001ed7965c6516b90b57076f96e6bf5191c6e5e88fb8f10859c1  tg_top_slow.spef
    e5f6c47cdd38c4b54d48097f237c35fb4f52c8411fccbf5a0df309cd038c0764  tg_top_typ.spef
    5352bdcd54b054be5dd597e440ee4e780de02f2b1dac949f911f78b3324530ac  tg_top_fast.spef
    14a4a7c8ea252c81275f21274d06c7ce82f02b3a6a8aaefbe8718877ef1b9166  tg_tile_slow.spef
    dac6c923f0e03ab433e02c7a75104328fcd05a368663485b9b93630f9224689a  tg_tile_typ.spef
    77d022de6496ed3fd7fbe38bdb5c75844ac81bbe9453e12ae5d38be61656980a  tg_tile_fast.spef
    fc4e8aa87edc20ea4c31beaf40d1cfb6d09073faaa16c7d228fb60820e0fb6b2  tg_tile_slow.lib
    b272bdb554255b391a588ebdaf244321645e3a586523a17134d7505355d4f15b  tg_tile_typ.lib
    ea00db72ece9a032fe30b2f9466ceaca07975346551dfacc39a43e443d478874  tg_tile_fast.lib
    d2a3bedc61ae2341c47e1ef653e7a26b1b6931a8eee76a549ab7eeb46554d0cb  tg_top.func.sdc
    fe97f9332a16e14ab6d14918739c76a0c37932234d64ab5bd7dd7b8e7da5724d  tg_top.shift.sdc
    91396698f708fb4e88fdd62e6f03a8f357eb6274f811ad86775421a3625715ba  tg_top.capture.sdc
    38db1571b2f315bbd73c931f2dd9bf6cc2563fe4738bfc9ac8f8bf6c110444d6  tg_top_pin_order.tsv
    dff9786a0eba7c8822be76c21c80f15e8e485a3f4b8c2bf4417c80262fda030e  tg_top_scan_chains.txt
    534301be69fcdc1e33f6fd11aeef7937e179036b1a216475f3d7a82bd186ebde  spec.rst
    13240346df90b5974fab0d8b1ceede767eadbfb6fd5de491972766bef1c47c3d  interface.rst
    604035ce2b4fecb94c32228f56bcf80bb786d620015eec8b9e88877fa434106e  integration.rst
    65463a1dfa2661e2d182a75d90cc7dfafb34e8d3afcbee7259f5d6dc17c76d8c  tg_model.sv
