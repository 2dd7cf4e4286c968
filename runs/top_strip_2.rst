Top strip 2: the top at 62% of its core
=======================================

The specification sizes the top so that its routed cells fill 62% of its
core less the tiles, the table macros and their keep-outs, which is also
the sign-off goal of at most 6,400,000 um2 of die. The signed-off top of
``top_signoff_2`` (strip of 320 um) was at 55.1% and 6,524,132 um2. A first
trial at 264.6 um (``top_strip_1``) placed at 66.6% and failed shift-mode
setup. This record covers what the routed top's cells are, what was
removed at its cause, the placement changes that the smaller strip needed,
and the runs that found the strip of 232 um.

All runs are of the frozen RTL (d6e633f) with the signed-off tile, on four
threads with detailed routing on eight, each from the floorplan of the top.

Where the cells come from
-------------------------

``flow/cell_growth.py`` sorts each standard cell of the routed top by the
step that put it there, against the floorplan's netlist (fill and blocks
left out). The first column is the signed-off top of ``top_signoff_2``, the
second the final one of this record.

.. list-table::
   :header-rows: 1

   * - class
     - strip 320 um, cells
     - um2
     - strip 232 um, cells
     - um2
   * - synthesis
     - 19,167
     - 441,041
     - 19,167
     - 441,041
   * - scan flops (swap of 6,806 flops)
     -
     - 98,990
     -
     - 99,041
   * - resizing
     -
     - -314
     -
     - -728
   * - removed by repair
     - -1,041
     - -9,056
     - -847
     - -7,325
   * - tie cells
     - 3,289
     - 23,870
     - 1,113
     - 8,078
   * - port buffers
     - 1,689
     - 12,258
     - 1,689
     - 12,258
   * - repair: slew
     - 3,078
     - 25,456
     - 3,112
     - 25,249
   * - repair: setup
     - 3,482
     - 26,962
     - 1,744
     - 13,624
   * - repair: wire length
     - 2,116
     - 15,876
     - 1,855
     - 14,185
   * - repair: fanout
     - 1,440
     - 11,349
     - 1,203
     - 9,199
   * - repair: capacitance
     - 264
     - 2,758
     - 225
     - 1,998
   * - hold cells
     - 469
     - 7,568
     - 507
     - 8,099
   * - clock tree
     - 1,337
     - 23,638
     - 1,178
     - 19,824
   * - tile reset driver
     - 1
     - 45
     - 1
     - 9
   * - antenna diodes
     - 3,106
     - 16,907
     - 65
     - 354
   * - routed top (22 blocks not counted)
     - 38,397
     - 697,348
     - 31,012
     - 644,907

Two classes served no check:

- **Tie cells.** Synthesis leaves one tie cell of each value, and most of
  their loads are the table macros' unused test and delay pins. Repair gave
  each of 2,508 such pins a tie cell of its own. The placement stage now
  gives one tie cell to each run of up to eight neighbouring pins of one
  macro edge (the kit's fanout limit), in the row beside them, and keeps
  that net out of repair: 336 cells for the 2,508 pins. Repair still gives
  the other 777 tied pins a cell each.
- **Diodes at the tiles.** A diode stood beside every tile input and every
  gate that a tile drives (3,048), because the kit's antenna deck counts a
  driver that only a higher metal joins. The flow's own antenna check does
  not: the tiles' abstract gives each pin's gate, diffusion and partial
  metal areas on the pin's layer (Metal4), and the check joins the tile's
  driver only there. With the blanket diodes taken out of the signed-off
  top, it found 105 nets over the ratio, all on Metal3 below a tile pin, so
  the blanket diodes were doing the work of about a hundred. Antenna repair
  after global routing now adds the diodes (61 to 65 in the runs below), and
  the check after detailed routing is clean.

The other classes serve checks: scan flops the scan chains, port buffers the
ports' budgets, the repair classes the slew, capacitance, fanout and setup
limits, hold cells hold, and the tree the clocks. Their count follows the
layout, not a setting: the smaller setup and fanout classes of the final
column come from the placement below, which keeps the link FIFOs together.

Placement at a smaller strip
----------------------------

The placement density maps of ``top_strip_1`` and of the first run below
show the strip itself evenly filled and the hot spots in the channels
between the table macros and at their mouths, and the global router's
congestion reports put nearly all their crowded edges there (table). The
channels' rows are about a third of the top's. With the strip smaller, the
placer filled the channels like the strip, and they took the link FIFOs'
storage and read logic as well.

.. list-table:: Items of the global router's congestion report, by place
   :header-rows: 1

   * - run
     - channels
     - channel mouths (40 um either side)
     - strip
   * - strip 320 um (``top_signoff_2``)
     - 6,336
     - 685
     - 138
   * - strip 243 um, first run
     - 6,746
     - 897
     - 132

In the first run at 243 um (ties and diodes changed, placement as before),
global routing stopped at -0.792 ns. The path ran from a FIFO read pointer
in the strip (y = 1,512 um) through a decoder in a channel (1,875 um) and
an and-or gate at 2,241 um back to ``head_word[24]`` at 1,686 um. A NOR2
drove 0.291 pF, about 1.4 mm of wire for six loads within 0.4 mm, routed
round the crowded channel. At that point the channels held 263,000 um2 of
cells, 47,000 of them FIFO storage, against 241,000 at the 320 um strip.

Two changes followed, each from these paths:

- Each channel's rows are held to 50% at global placement
  (``create_blockage -max_density``); the limits are taken off before
  legalization, which takes them for full blockages (the first try stopped
  with DPL-0036, and cells were carried far from their places). The target
  density goes from 0.62 to 0.68, so that the strip holds what the channels
  leave. The channels then held 172,000 um2, of it 254 um2 of FIFO storage,
  and global-route setup went from -0.792 to +0.666 ns.
- The registers that capture a table macro's read data go into the row
  beside their macro pin after global placement. At 235.8 um a run stopped
  at -0.495 ns at global route: 148 capture registers stood at the channel
  mouths, one of them 0.8 mm below its pin on the 784 um pin edge, and the
  macro's read takes 5.4 ns of the 6.7.

A scan fault showed up on the way: a tile chain's segment stopped the flow
when its last two flops were synchronizer first stages, because the old
step only swapped the last two. The step now moves the last flop that is
no first stage to the end, which gives the old order wherever the old step
passed.

Runs
----

.. list-table::
   :header-rows: 1

   * - strip (um)
     - die (um)
     - changes
     - global route setup (ns)
     - routed top cells (um2)
     - routed utilization
     - outcome
   * - 320.0
     - 2663.52 x 2449.44
     - ``top_signoff_2``
     - +0.461
     - 697,348
     - 55.1%
     - signed off; die area over the goal
   * - 243.0
     - 2663.52 x 2370.06
     - ties, diodes
     - -0.792
     -
     -
     - stopped at global route (FIFO read paths)
   * - 243.0
     - 2663.52 x 2370.06
     - and channels at 50%
     - +0.666
     - 639,001
     - 60.3%
     - routed clean; under 61%
   * - 232.0
     - 2663.52 x 2358.72
     - same
     - +0.608
     - 651,210
     - 63.2%
     - routed clean; over 63%
   * - 235.78
     - 2663.52 x 2362.50
     - same
     - -0.495
     -
     -
     - stopped at global route (capture registers at the mouths)
   * - 235.78
     - 2663.52 x 2362.50
     - and capture registers at their pins
     - +0.418
     - 629,791
     - 60.5%
     - routed clean; under 61%
   * - 228.22
     - 2663.52 x 2354.94
     - same
     - +0.329
     - 642,891
     - 63.0%
     - routed clean; flat hold at fast +0.009 ns
   * - **232.0**
     - **2663.52 x 2358.72**
     - same
     - +0.572
     - 644,907
     - 62.6%
     - **kept**

The strip moves the die in steps of a row (3.78 um), and one row moves the
utilization by about 0.6 of a point, while the repair cells of runs that
differ by a row moved by up to 13,000 um2 (1.3 points). 232 um is the row
count nearest the middle of the window. Every run routed with no router
violation and no antenna violation.

The kept layout
---------------

Built by ``make tile-final tile-views top-final top-views`` at commit
2797bc4, which adds the ECO stage:

.. list-table::
   :header-rows: 1

   * - figure
     - strip 320 um (``targets_2``)
     - strip 232 um
     - target
   * - die
     - 2663.52 x 2449.44 um, 6,524,132 um2
     - 2663.52 x 2358.72 um, 6,282,498 um2
     - at most 6,400,000 um2
   * - routed top cells over core less blocks
     - 55.1%
     - 62.6% (644,907 um2 on 1,030,586 um2)
     - 62% within a point
   * - placed, before the tree (floorplan check, reported)
     - 59.2%
     - 69.0%
     -
   * - routed top, setup / hold (flow, slow / fast)
     - +0.491 / +0.041 ns
     - +0.669 / +0.044 ns
     -
   * - flat setup / hold, all modes and corners
     - +0.348 / +0.041 ns
     - +0.348 / +0.044 ns
     - 0 or more
   * - flat shift setup at slow
     - +2.743 ns
     - +2.656 ns
     - 0 or more
   * - edge outputs, slow / fast
     - 3.541 / 1.482 ns
     - 3.594 / 1.501 ns
     - at most 3.77 ns
   * - tclk insertion / skew, slow
     - 2.708 / 0.439 ns
     - see ``top_signoff_3``
     - 5.1 / 0.8 ns
   * - hold cells, top / block-wide
     - 1.09% / 0.26%
     - 1.26% / 0.29%
     - under 2%
   * - global route edges over adjusted capacity
     - 6,635
     - 5,305
     - no overflow
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0

The ECO stage found one capacitance violation on the routed top and closed
it: two buffers added, four cells resized, nine nets routed again, twelve
neighbours' wires moved, in 31 s; setup at slow went from +0.595 to
+0.669 ns (``reports/5_3_eco.txt``). The tile's stage found nothing to
change.

Sign-off
--------

The full sign-off of this layout, the project's own checks on it and the
stricter antenna deck are in ``top_signoff_3``.
