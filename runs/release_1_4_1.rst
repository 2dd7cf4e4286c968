Release 1.4.1
=============

Release 1.4.1 is commit 2fe0f8f. It is release 1.4's base layers with new
metal and via layers (metal revision 1), which add bit 13, sticky
``overflow``, to the group status words (specification, Spare cells and
revision, Release 1.4.1). ``make release`` ran on a clean clone of that
commit, with an empty build folder and an empty HOME and the shared lock
beside the clone, and exited 0 after 3,140 s. It rebuilt release 1.4's
layout from commit 0c253fa and checked it against release 1.4's MANIFEST,
applied the metal-only change to each level's routed database, ran the
sign-off command under its release bars with the power and die-area goals
and the frozen base layers against release 1.4, the memory test's power and
IR drop on the tile's and the top's second configurations, every own
check, the rebuild of release 1.0's top from its commit, and the hand-off
set:

::

    PASS  build of both levels
    PASS  sign-off tg_tile: SIGNOFF PASS tg_tile: 31 passed; not applicable: macros, rebuilt, levels
    PASS  sign-off tg_top: SIGNOFF PASS tg_top: 33 passed; not applicable: rebuilt
    PASS  sign-off tg_tile_memtest, power and IR drop of the memory test
    PASS  sign-off tg_top_memtest, power and IR drop of the memory test
    PASS  the memory test's tile figure: each tile counts at 0.314 mW, its run gives 0.324 mW
    PASS  check-reset-x ... metal-eco-case (all 25 own checks, the top lockstep against release 1.4 among them)
    signed off: every level and check passed
    PASS  release 1.0's abstract fails the strap check: FAIL  strap access: 126 of 126 edge entries are blocked on TopMetal2

The sign-off runs passed ``frozen`` against release 1.4's routed DEFs at
both levels (11 of 11: ports, clock tree, placement, base layers, pins, pin
order, outline and the layers above the signal routing), ``equiv`` against
the synthesis of release 1.4.1's RTL (tile 5 of 5, top 6 of 6), ``rtl``,
the faults that move or resize a spare cell, and the record check (17 and
21 figures against runs/signoff.csv). Both runs noted that the kit's extra
DRC rules are not run on a release of over 10,000 cells, and that density
was not checked. The gate simulation ran the bench's runs, the co-prime run
among them, on both levels' changed routed netlists. The tile's netlist of
the release came out byte for byte that of the build behind run
``metal_1_4_1``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``release_1_4``)
     - release 1.4.1
   * - power on ``workload``, typical
     - block 194.98 mW, tile 21.98 mW
     - block 194.99 mW, tile 21.98 mW
   * - memory test session
     - 164.67 mW, each tile 0.314 mW
     - 164.67 mW with each tile at 0.314 mW; the tile's own run gives
       0.324 mW, since the bench now reads ``0x28`` during the session
   * - tile setup, hold (sign-off)
     - +0.246 ns, +0.094 ns
     - +0.248 ns, +0.093 ns
   * - top setup, hold (sign-off)
     - +0.265 ns, +0.039 ns
     - +0.265 ns, +0.039 ns
   * - flat setup, hold, functional
     - +0.201 ns, +0.036 ns
     - +0.203 ns, +0.036 ns
   * - flat setup, hold, shift and capture
     - +1.277 ns, +0.060 ns
     - +1.277 ns, +0.060 ns
   * - latest edge pin, slow and fast (at most 3.65 ns)
     - 3.595 ns, 1.478 ns
     - 3.595 ns, 1.478 ns
   * - tclk insertion and skew, slow
     - 2.740 ns, 0.510 ns
     - 2.739 ns, 0.508 ns
   * - hold cells: top, tile, block
     - 1.47%, 0.21%, 0.52%
     - 1.47%, 0.21%, 0.53% (13,738 of 2,614,596 um2)
   * - IR drop, VDD and VSS
     - tile 0.09%, 0.08%; top 0.25%, 0.16%; memory test 0.21%, 0.14%
     - the same
   * - die, tile, utilization
     - 2663.52 x 2196.18 um; 632.16 x 1137.78 um; 62.9%, 68.8%
     - the same cells in the same places
   * - timing views against the layout
     - within 3.9 ps
     - within 3.9 ps
   * - DRC, LVS, antennas
     - clean
     - clean
   * - coverage, top: with the probe bench; the design's bench alone
     - 99.72%, 99.65% with the probe bench
     - 99.72%, 99.65% (CI); 98.75%, 98.60% (release run)
   * - mutants, top: with the probe bench; the design's bench alone
     - 29 of 30, 20 of 20 with the probe bench
     - 29 of 30, 20 of 20 (CI); 26 of 30, 18 of 20 (release run)
   * - coverage and mutants, tile
     - 99.24%, 99.06%; 30 of 30, 17 of 20
     - 99.25%, 99.07%; 30 of 30, 17 of 20
   * - revision word
     - ``0x0104_0000``
     - ``0x0104_0001``

At a release the sign-off command counts the design's own bench alone for
coverage and mutants, and both pass their bars; the probe bench's figures
come from the function run of CI. The new paths, from the metal-only
stage's reports: the sticky register's next state +1.346 ns of setup and
+0.548 ns of hold, its output +3.972 and +0.397 ns, the status mux into
``u_status.status_word[13]`` +2.611 and +0.380 ns, and the top's four
selects +2.373 to +3.634 and +0.585 to +0.703 ns (run ``metal_1_4_1``). The
top lockstep against release 1.4 saw 18 reads of ``0x28`` and 147 group
words with bit 13 set in its twelve bench runs, every other port equal at
every edge.

Hand-off set
------------

The MANIFEST of ``build/handoff``. Against release 1.4's, the GDS, the
netlists, the parasitics and the Liberty views changed, with the
documents and the model; the abstract, the pin order, the scan
description and the constraints are byte for byte release 1.4's
(``make check-base-views`` holds the abstracts and pin order to release
1.4's checksums).

::

    e2773ac207da88934739553c2d22ff7047a31e02f0f736c856a98f2acb122aac  tg_top.gds
    3aef670c834c58ccbccb40751265b126a270b3d362f5cd642fd08d5b81acb3e1  tg_top.lef
    9fa4e9e00491540bc11373f7238337a3fff4e9b8166a137e3e7f8a29a77aba67  tg_top_slow.lib
    d7b71e73a4580714702ca75784103b09893617f2c01c658f216f7f404a4b9a78  tg_top_typ.lib
    cac4fa37b192d2cc66be29c90e2500af8833e805fb3f5580c74d35ddcbd6f31b  tg_top_fast.lib
    ca72b1fd5693824a66d75ea52473ca5fd08836358c43fdb26e6ed54dacf9cd45  tg_top.v
    5639bbabeeab5c181e07012c335b2244b4888db05a1b47393522b92d7cb01a1a  tg_tile.v
    fd40c357187f141369b90f7ef0043fb9328c9846cfe2b167ecc839c7d80c328e  tg_top_slow.spef
    dc6f3f27ca9988e0a6a45ec00a277912a937b744da167fbccde68dcfaffe1d6e  tg_top_typ.spef
    95f93be3c11b808173c0e7cd08861bffe5d46842d130f9948e8b25335413efea  tg_top_fast.spef
    14a4a7c8ea252c81275f21274d06c7ce82f02b3a6a8aaefbe8718877ef1b9166  tg_tile_slow.spef
    dac6c923f0e03ab433e02c7a75104328fcd05a368663485b9b93630f9224689a  tg_tile_typ.spef
    77d022de6496ed3fd7fbe38bdb5c75844ac81bbe9453e12ae5d38be61656980a  tg_tile_fast.spef
    fc4e8aa87edc20ea4c31beaf40d1cfb6d09073faaa16c7d228fb60820e0fb6b2  tg_tile_slow.lib
    b272bdb554255b391a588ebdaf244321645e3a586523a17134d7505355d4f15b  tg_tile_typ.lib
    ea00db72ece9a032fe30b2f9466ceaca07975346551dfacc39a43e443d478874  tg_tile_fast.lib
    ca52969abc878f172b8208920efa5dd985d93f2e812fd61c7624f358a0bf6f43  tg_top.func.sdc
    de81421a104f4b2d3363ae81310034829bb00d9762548251e41ac13c2579ea1f  tg_top.shift.sdc
    58ba6e5b52d6e20cd8d37b9bba313e9ac9460f07e0283408a466e45e0808f62c  tg_top.capture.sdc
    38db1571b2f315bbd73c931f2dd9bf6cc2563fe4738bfc9ac8f8bf6c110444d6  tg_top_pin_order.tsv
    93ef1353cde598bcb6e87843162773f0a903ec887d018ee2e9b5b8a26c8a14e9  tg_top_scan_chains.txt
    e6d43d00d52001b19fd47c1f6f89971346005af0b28aea92e489b04dcccb1af5  spec.rst
    6c5b69f81c11d4be147ead17b46f923e861b712e3c93572acaf614d0b5496dea  interface.rst
    d20bb3fe9c180652372f6789947accab75046216ec9aeff6e26ac9a625d00797  integration.rst
    99307a54a9749f72ce5e2f604481d2e021b891540a999181cf50e3efb531cd07  tg_model.sv
