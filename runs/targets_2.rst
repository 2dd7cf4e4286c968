Targets 2: edge outputs within the vernier rule
===============================================

Run ``targets_1`` left two targets open: the latest edge pin was reached
4.427 ns after the tclk port at the slow corner, against 3.77 ns (675 of
1,408 pins over), and the routed tile stood at 69.4% against 68%. This run
takes both levels again from synthesis to GDS with three changes and
measures them with the same checks::

    make top-final tile-views
    make check-flat-timing check-targets

Cause
-----

The worst edge paths started at an edge output register that also fed the
queue's idle term, so the register stood among the queue's cells, up to
767 um from its pin (median 329 um), and reached it through a repair buffer
and the tile's port buffer. The tile's SDC gave the edge outputs 3.5 ns of
output delay from the mean clock arrival, which left them over 1 ns of
slack, so neither the placer nor repair had a reason to shorten them. The
top's hold repair then padded 170 edge nets at the top, and each pad
counts again at the slow corner.

Changes
-------

- The queue's idle term takes a register of its own (``released``), so each
  edge output register drives only its pin (``tg_event_queue``).
- The tile's edge budget follows the rule. Of the 3.77 ns, the top takes
  1.45 ns to the tile's clock pin and 0.15 ns from the tile's pin to its own
  port, and the tile's registers sit 1.15 ns after its clock pin on
  average. That leaves 1.02 ns from the mean arrival, an output delay of
  5.446 ns, and the tile's sign-off budget is 5.4 ns.
- The top marks the 1,408 wires from the tile pins to the port buffers
  don't-touch, so that no repair or hold pad lands on them. The edges meet
  the hold check of the port budget (0 ns from the mean arrival) by the
  tile's tree and register alone.
- The tile has 343 rows (632.16 x 1304.10 um), 12 more than before, and the
  top's die grows to 2649.6 x 2449.44 um.

A first attempt at a looser hold check at the top's edge ports (a negative
minimum output delay) asked for more hold padding rather than less, filled
the band below the tiles and failed global routing. It was taken back, and
the port budget stays as the specification gives it.

Global-route estimates
~~~~~~~~~~~~~~~~~~~~~~

With the edges moved, the top's own report of its routed layout showed
-0.036 ns on ``scan_in[23]`` into tile 3 (func mode). The path crosses the
die through eight ``sg13g2_buf_1`` repeaters of about 0.5 ns each, and it
read over 0.5 ns faster at global route than once extracted, because the
extraction raises capacitance by 12% at the slow corner and the estimates
did not. The top's global-route repair now estimates each corner's signal
wires as the extraction does. Giving the tree builder the same values in
the tile changed the tile's tree from 1,026 buffers to 645 and its latency
from 1.16 to 1.66 ns, so the tree keeps the kit's values and the tile's
flow is unchanged.

Results
-------

Routed levels, flat timing and targets at both corners. The "before"
column is ``targets_1``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - target
   * - latest edge pin, slow
     - 4.427 ns (675 over)
     - 3.508 ns (0 over)
     - at most 3.77 ns
   * - edge pins, slow, earliest and median
     - 3.268, 3.753 ns
     - 3.162, 3.305 ns
     -
   * - latest edge pin, fast
     - 1.751 ns
     - 1.462 ns
     - at most 3.77 ns
   * - tile utilization, routed
     - 69.4%
     - 67.4% (545,938 um2 on 809,663 um2)
     - at most 68%
   * - top utilization, routed
     - 55.0%
     - 54.9%
     - at most 62%
   * - hold cells, top
     - 1.20%
     - 1.10% (470 cells)
     - under 2%
   * - tclk insertion, slow and fast
     - 2.684, 1.143 ns
     - 2.672, 1.142 ns
     - at most 5.1 ns
   * - tclk skew, slow and fast
     - 0.408, 0.176 ns
     - 0.443, 0.189 ns
     - at most 0.8 ns
   * - flat setup, func slow and shift slow
     - 0.048, 1.430 ns
     - 0.348, 0.981 ns
     - 0 or more
   * - flat hold, func fast and shift fast
     - 0.021, 0.082 ns
     - 0.054, 0.071 ns
     - 0 or more
   * - top, routed, own report (setup, hold)
     - 0.098, 0.025 ns
     - 0.487, 0.054 ns
     -

Every target of ``make check-targets`` passes. The worst edge pin is
``edge_fine[888]`` of tile 2. The tile's own figures after routing are
setup +0.184 ns and hold +0.114 ns.

Not checked
-----------

- The 3.77 ns rule rests on 2.7 ns for the vernier's setup, which chip
  integration has still to give.
- The edges' hold at the vernier is checked only as the port budget asks,
  from the mean clock arrival.
