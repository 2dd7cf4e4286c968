Tile placement 1: first full flow, outline too large
====================================================

The first run through ``make tile-place`` used an outline of
632.16 x 1338.12 um, sized from the first synthesis's cell area with room
for scan. The RTL had been revised since ``tile_synth_1`` and now
synthesized to 28,814 cells (439,272 um2, 4,306 registers).

Flow: floorplan with pins and grid, scan flop swap (4,306 flops), timing-
and routability-driven global placement, six chains stitched by location,
port buffers, design repair and legal placement. Timing is at the slow
corner with ideal clocks, 5% OCV derates and the setup uncertainty of
0.2 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 32,584
   * - cell area
     - 529,963 um2
   * - utilization
     - 63.8%
   * - worst setup slack
     - +0.006 ns (TNS 0)
   * - worst hold slack (ideal clocks)
     - +0.222 ns

The worst path ended at ``g_adder[1].u_adder.sum_release[8]``. Its last
gate drove 81 fF, a long wire from the adder's logic to the register near
the queues that read it::

     1    0.081    1.061    0.906    5.840 ^ _46149_/Y (sg13g2_xnor2_1)
                   1.063    0.041    5.881 ^ g_adder[1].u_adder.sum_release[8]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                     0.006   slack (MET)

That wire is within the slew limit, so design repair leaves it. It is a
placement matter, and it is gone in the next run.

Timing met with room, and the utilization was 4 points under the target.
We set the core from this run's measured cell area at 68%: 529,963 um2 over
0.68 over the 624.48 um core width gives 1,248 um, which is 331 rows
(1,251.18 um) and a die of 632.16 x 1258.74 um. See ``tile_place_2.rst``.

Six chains of 717 and 718 flops came out of the stitch. The plan asks for
chains of under about 600 flops, which six chains cannot meet with 4,306
flops.
