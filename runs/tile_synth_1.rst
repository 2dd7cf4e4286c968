Tile synthesis 1: first cell count
==================================

The first synthesis of ``tg_tile`` (``make tile-synth``) ran on the tile's
first complete RTL, at the slow corner against the functional constraints,
with the technology LEF for wires.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - cells
     - 25,000
     - 34,059
   * - registers
     -
     - 4,314
   * - cell area
     - about 0.48 mm2 (0.70 mm2 at 68%)
     - 489,559 um2
   * - slack by synthesis's layout estimate
     -
     - -0.12 ns
   * - slack with ideal wires by fan-out
     -
     - -1.075 ns (TNS -551.6 ns)

From the log::

    Note: [FLOW-040] 34059 cells, 4314 of them registers, area 489558.9; the clock
    of 6.67 ns is missed by 0.12 ns, by an estimate of the layout
    Note: [BASE-010] ... 77% of the gates come from the module tg_event_queue in 8 copies

The count is 36% over the estimate and stays under the locked ceiling of
50,000. The event queues make up three quarters of the logic. At 68% the
cell area alone needs about 0.72 mm2 of core before scan, so the planned
632 x 1108 um outline (0.70 mm2) cannot hold the tile. We kept the width,
which four tiles and their channels fix, and grew the height (see
``tile_place_1.rst``).

The worst path ran from ``g_channel[0].u_queue.entry_valid[0]`` through the
collision compare and the free-entry allocation to
``g_channel[0].u_queue.entry_release[11][4]``, 25 cells deep. The RTL was
revised within the hour. The same flow then gave 28,814 cells and
439,272 um2 with 4,306 registers, and a worst ideal slack of -0.63 ns.

Not checked here: equivalence (the stages are written for it), and any
corner but the slow one.
