Top strip 1: the strip sized from the measured area at 62%
==========================================================

The top's outline follows the macro row in width and the tiles, the strip
and the rotated macros in height. Only the strip's height is free. The
routed top of ``targets_2`` has 691,724 um2 of its own cells at 54.9% of
its rows with a strip of 320 um. At 62% those cells need about 145,000 um2
less row area, which is a strip of about 265 um over the core's width of
2,578 um. We ran both levels to GDS with a strip of 264.6 um (70 rows) in a
scratch copy of commit 77cb7a2::

    make top-final check-flat-timing check-targets top-check

.. list-table::
   :header-rows: 1

   * - figure
     - strip 320 um (``targets_2``)
     - strip 264.6 um
     - target
   * - die
     - 2649.6 x 2449.4 um
     - 2649.6 x 2392.7 um
     -
   * - placed cells on the rows (floorplan check)
     - 59.2%
     - **66.6%**
     - at most 62%
   * - routed cells on the rows
     - 54.9%
     - 61.9%
     - at most 62%
   * - routed top, setup and hold
     - +0.487, +0.054 ns
     - +0.151, +0.049 ns
     -
   * - flat setup, shift mode at slow
     - +0.981 ns
     - **-0.528 ns**
     - 0 or more
   * - router violations
     - 0
     - 0
     - 0

The placement, which holds the placer's repair buffers until the tree is
built, needs 66.6% of the rows and fails the floorplan check. Setup at the
slow corner drops by 0.34 ns, and the shift-mode path from
``tclk_any_reset_q_n`` into group 3's FIFO write pointers fails by
0.528 ns, because the strip's longer repeated wires are not repaired in
shift mode. The strip therefore stays at 320 um. The routed top is then at
54.9%, below the 62% of the budget, and the die stays roughly square
(2649.6 x 2449.4 um).
