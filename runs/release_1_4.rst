Release 1.4
===========

Release 1.4 is commit 0c253fa. It brings spare cells into both levels, a
revision register whose metal field a change of the metal and via layers
alone can set, a metal-only change stage with its rehearsal, and the edge
outputs' margin of release 1.2 back, with the function (but for the new
register), ports, pin order and targets of release 1.3 (specification,
Spare cells and revision). ``make release`` ran on a clean clone of that
commit, with an empty build folder and an empty HOME and the shared lock
beside the clone, and exited 0 after 4,353 s, while a CI run and the
rehearsals' sign-off runs went on beside it. It built both levels from the
RTL, ran the sign-off command under its release bars with the power and
die-area goals, the memory test's power and IR drop on the tile's and the
top's second configurations, every own check with the metal-only
rehearsals' frozen and equivalence checks among them, the rebuild of
release 1.0's top from its commit, and the hand-off set:

::

    PASS  build of both levels
    PASS  sign-off tg_tile: SIGNOFF PASS tg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  sign-off tg_top: SIGNOFF PASS tg_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  sign-off tg_tile_memtest, power and IR drop of the memory test
    PASS  sign-off tg_top_memtest, power and IR drop of the memory test
    PASS  the memory test's tile figure: each tile counts at 0.314 mW, its run gives 0.314 mW
    PASS  check-reset-x ... check-port-select-rule-case (all 22 own checks, the top lockstep against release 1.3 among them)
    PASS  rehearsal-tile-frozen
    PASS  rehearsal-top-frozen
    PASS  rehearsal-tile-case
    signed off: every level and check passed
    PASS  release 1.0's abstract fails the strap check: FAIL  strap access: 126 of 126 edge entries are blocked on TopMetal2

Both levels' record checks passed (17 and 21 figures against
runs/signoff.csv). The routed tile's and top's DEFs and the top's netlist
came out byte for byte those of the candidate runs that the documents
quote (run ``spares_layout_1``). Both sign-off runs of the release noted
that the kit's extra DRC rules are not run on a release of over 10,000
cells, and that density was not checked; the candidate's runs of the same
layouts ran all 862 rules: 0 violations at both levels.

Rehearsal
---------

On the release candidate, in a build of its own (run ``rehearsal_1``): the
tile took a pair of spare inverters in series on a net with slack, the top
metal revision 1 and a pair of spare inverters, each by the metal-only
stage with no cell added, removed, moved or resized. The sign-off
command's frozen check kept the base layers, placement, pins, pin order,
outline and the unchanged upper layers against the candidate at both
levels, and equivalence passed against the candidate's synthesis (tile)
and against the synthesis of the patched RTL (top). The release run
repeated both checks on its own layouts. Full sign-off runs of both
rehearsals gave SIGNOFF PASS (tile 30 checks, top 33), the top's after its
planted fault was corrected to name a cell of the kept clusters.

Figures
-------

- power on ``workload`` at typical: block 194.98 mW (goal at most 200),
  tile 21.98 mW (goal at most 24.0), 18 macros 51.00 mW, the top's own
  cells 56.08 mW; memory test session 164.67 mW with each tile at
  0.314 mW, its clock stopped, and each test access charged once;
- tile: 632.16 x 1137.78 um, setup +0.246 ns, hold +0.094 ns, 68.8% routed
  with 15 spare clusters (0.42% of its cells), IR drop 0.09% on VDD and
  0.08% on VSS, 27,327 cells at synthesis, coverage 99.24% of lines and
  99.06% of branches, mutants 30 of 30 and 17 of 20;
- top: 2663.52 x 2196.18 um (5,849,609 um2, goal at most 5,850,000), setup
  +0.265 ns, hold +0.039 ns, 651,088 um2 of cells (62.9%) with 59 spare
  clusters (1.1%), 3.78 m of wire, IR drop 0.25% on VDD and 0.16% on VSS,
  during the memory test 0.21% and 0.14%, coverage 99.72% of lines and
  99.65% of branches, mutants 29 of 30 and 20 of 20, 22,305 cells at
  synthesis; status register ``0x28`` reads ``0x0104_0000``;
- flat across both levels: setup +0.201 ns at slow and hold +0.036 ns at
  fast in functional mode; shift and capture setup +1.277 ns at slow,
  hold +0.060 ns at fast;
- latest edge pin 3.595 ns at slow and 1.478 ns at fast against 3.77 ns
  and this release's goal of 3.65 ns; tclk insertion 2.740 / 1.171 ns and
  skew 0.510 / 0.221 ns;
- hold cells 1.47% of the top, 0.21% of the tile and 0.52% block-wide;
- tiles 20 um apart; 59 supply straps reached on TopMetal2 from both
  edges; timing views within 3.9 ps of flat timing;
- bench figures: one vector every 2.0 clocks, 4 edges a clock, latency 10
  clocks; the top's ports equal release 1.3's at every edge of both clocks
  in twelve bench runs and a run of status reads about resets, but for
  reads of ``0x28`` (``make check-top-lockstep``).

Against release 1.3 (``release_1_3``): the edge outputs take 166 ps less
(3.595 against 3.761 ns, release 1.2: 3.646 ns); flat setup is 105 ps
higher and flat hold 11 ps higher; the top's sign-off setup rose from
+0.141 to +0.265 ns and its hold from +0.015 to +0.039 ns; the tile's setup
rose from +0.155 to +0.246 ns and its hold fell from +0.097 to +0.094 ns;
flat shift and capture setup fell from +1.838 to +1.277 ns. The block
draws 1.0 mW less on the workload and 119 mW less during the memory test.

CI ran on a clean clone of the same commit, with an empty HOME, beside the
release run: ``ci: 38 passed, 0 failed`` in 1,126 s; and on ed0ee24, the first
commit of this record: 38 passed, 0 failed in 669 s.

Hand-off set
------------

The MANIFEST of ``build/handoff``, which ``sha256sum -c MANIFEST`` checks in
a received copy. The netlists and DEFs hold the spare cells by name; the
typical Liberty views carry each level's signed-off workload power; the
slow and fast views carry timing only.

::

    39686fcc44850bce63d2b8c065c52785dbcd3968682dc8333e8d4dd69ba97705  tg_top.gds
    3aef670c834c58ccbccb40751265b126a270b3d362f5cd642fd08d5b81acb3e1  tg_top.lef
    c3f303a49bf3a0a119c34d8c8da5ea5a7e9f2dcd0c8f7b7378bda296b5959520  tg_top_slow.lib
    a675074e52d79e3fc542c2245fb0b797abc165e91f890b7adf6f6b0074947cd6  tg_top_typ.lib
    5e0bfec8db2c231d237ffd34a6f3ca76bc8ae5f77efaa7661f986fa712eabfbd  tg_top_fast.lib
    b6346226c36db457688ec6ff29768ce067a19d038e27bde76df0914d1d4096fb  tg_top.v
    3f1fae701f8ca4b9d5673224775124244f09928b4c90235e876acb2c6bfb3948  tg_tile.v
    4d34f181243c8ea85a013dfbefadaa138d6d17b108eec28eaab67bfec61c9214  tg_top_slow.spef
    467fb219faba43bc05b3c0984de340bd83e37fc26678d27e7b2511db5fef0c2f  tg_top_typ.spef
    58550ed2c0e728cf78bfb45c4bffd7be9b0a0991d47b6ba18ff370ce951cf124  tg_top_fast.spef
    da1645ffd5cb25a93c5872e7a20fa6806819f141f88929d408d2e76b83ede7b7  tg_tile_slow.spef
    906098c03fb24dcdce154dbd72d48285ac02888c673b6bc756faf5969ba8e60a  tg_tile_typ.spef
    ad7e12b1f4f20cfe01e8dca271a087d9e0200a532ca88913a4ff730e3b0812d6  tg_tile_fast.spef
    437fd99feb1526349e34750e385955bb2cd3f28b1748ce4d73e8aab5e7c67874  tg_tile_slow.lib
    83e709b48c1249ec279305a471dbb1a46839c1e62068d67272615ad79f05cc88  tg_tile_typ.lib
    552df5156b95536b0d7a6f6c178ec406e41547721ffcd8a9f597991a77b765c7  tg_tile_fast.lib
    ca52969abc878f172b8208920efa5dd985d93f2e812fd61c7624f358a0bf6f43  tg_top.func.sdc
    de81421a104f4b2d3363ae81310034829bb00d9762548251e41ac13c2579ea1f  tg_top.shift.sdc
    58ba6e5b52d6e20cd8d37b9bba313e9ac9460f07e0283408a466e45e0808f62c  tg_top.capture.sdc
    38db1571b2f315bbd73c931f2dd9bf6cc2563fe4738bfc9ac8f8bf6c110444d6  tg_top_pin_order.tsv
    93ef1353cde598bcb6e87843162773f0a903ec887d018ee2e9b5b8a26c8a14e9  tg_top_scan_chains.txt
    2ebdd97f9d5f1a8218a7d3d5a3451e41b6c32656fdbac38a6009764c4996fe54  spec.rst
    48ba7fe1b2a3c1485baca7d3ec0db180cca07894fc79193aa155f4628361e143  interface.rst
    b58951bbf66069c43608e1c0499f09f48ba05e5b2fe093b45a4b6563ecf959e9  integration.rst
    bcc1af379566d15b713e77838089c77582e6acfd2daec5462184ed694cd5f070  tg_model.sv
