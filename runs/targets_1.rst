Targets 1: flat timing and the targets that sign-off does not measure
=====================================================================

These runs time the top with the four routed tiles linked in, and measure
the clock tree over every tclk sink of the block, the edge outputs from the
tclk port, the hold buffers, the utilization of each level and the channels
between the tiles. The tile is the routed one (``build/tg_tile/final``).
The checks ran first on the top's stage after the clock tree and global
routing (``5_1_global_route``), whose netlist and DEF were written from that
stage and whose parasitics were estimated from the global routes, 12% up
for the slow corner and 12% down for the fast one, as the final extraction
does. They then ran on the routed and extracted top (``build/tg_top/final``),
which is the result of record.

Commands::

    make check-flat-timing
    make check-targets
    make targets-interim TARGETS_STAGE=5_1_global_route
    make check-flat-timing TARGETS_TOP_DIR=build/targets/tg_top_5_1_global_route
    make check-targets TARGETS_TOP_DIR=build/targets/tg_top_5_1_global_route

The flat design has about 300,000 instances, fill included, and 24,032
registers. One session takes about 10 s on four threads, so the four flat
timing sessions take 45 s and the target checks 26 s.

Flat timing
-----------

The constraints are those of sign-off, with 5% derates and propagated
clocks, the slow corner with the slow libraries and the fast corner with
the fast ones, one corner per session. Every driver with a load has
parasitics. The 49 drivers without them drive nothing, such as read-data
bits 24 to 31 of the period macros and buffers whose outputs are open.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ns), routed
     - worst hold (ns), routed
     - worst setup and hold (ns), global route
   * - func, slow
     - 0.048
     - 0.051
     - 0.150, 0.251
   * - func, fast
     - 3.064
     - 0.021
     - 3.075, 0.080
   * - shift, slow
     - 1.430
     - 0.335
     - 0.351, 0.333
   * - shift, fast
     - 4.763
     - 0.082
     - 4.447, 0.095

WNS and TNS are 0 in every session. The worst setup and hold slack of the
routed top are the same flat as in the top's own report with the tile's
timing view (0.048 ns and 0.021 ns), so the worst paths lie in the top.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - routed
     - global route
     - target
   * - tclk insertion delay, slow
     - 2.684 ns
     - 3.129 ns
     - at most 5.1 ns
   * - tclk insertion delay, fast
     - 1.143 ns
     - 1.398 ns
     - at most 5.1 ns
   * - tclk skew, slow
     - 0.408 ns
     - 0.474 ns
     - at most 0.8 ns
   * - tclk skew, fast
     - 0.176 ns
     - 0.204 ns
     - at most 0.8 ns
   * - edge outputs, slow
     - **4.427 ns, 675 of 1,408 pins over**
     - 4.724 ns, 1,224 over
     - at most 3.77 ns
   * - edge outputs, fast
     - 1.751 ns, none over
     - 1.939 ns, none over
     - at most 3.77 ns
   * - hold cells, tile
     - 0 cells, 0.00%
     - (same tile)
     - under 2%
   * - hold cells, top
     - 591 cells, 8,335 um2, 1.20%
     - 859 cells, 10,271 um2, 1.52%
     - under 2%
   * - hold cells, block (four tiles and the top)
     - 0.29%
     - 0.36%
     - under 2%
   * - utilization, tile
     - **69.4% (542,324 um2 on 781,337 um2)**
     - (same tile)
     - at most 68%
   * - utilization, top
     - 55.0% (692,041 um2 on 1,259,328 um2)
     - 53.7%
     - at most 62%
   * - channels between tiles
     - 20.00, 20.00, 20.00 um
     - the same
     - at most 25 um

Two items fail: the edge outputs at the slow corner and the tile's
utilization.

The clock figures cover 21,329 sinks: 17,208 flops in the tiles, the top's
tclk flops and the 18 macro clock pins. The insertion delay is the latest
late arrival, derates included. The skew is taken between arrivals midway
between early and late, so that the derates are not counted twice. In the
routed top the earliest sink at the slow corner is a period macro's clock
pin (2.148 ns), which takes the early tap on purpose, and the latest a
flop in tile 2 (2.556 ns).

Hold cells are counted by the names that hold repair gives them (``holdN``)
and that the top's delay cells on the macros' write nets take
(``hold_compact_N``), over all standard cells without fill. The figure does
not depend on the corner, because repair works on both corners at once. The
tile's repair found no hold miss.

Edge outputs
~~~~~~~~~~~~

The rule of the specification (Clock distribution, Edge outputs) fails at
the slow corner by 0.66 ns. The best pin takes 3.268 ns and the median
3.753 ns, so about half of the pins miss. The worst path, from tile 2,
reads::

    2.649  2.649  clock network delay (propagated)
    0.653  3.302  u_tile2/g_channel[7].u_queue.edge_valid[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.650  3.952  u_tile2/rebuffer581/X (sg13g2_buf_1)
    0.308  4.260  u_tile2/output5017/X (sg13g2_buf_1)
    0.167  4.427  output73497/X (sg13g2_buf_1)

The estimate of 3.3 ns counted 2.8 ns of tree, 0.4 ns from clock to output
and 0.1 ns of wire. The tree is shorter than that (2.65 ns with the late
derate), but the output path takes 1.12 ns on a typical pin and 1.78 ns on
the worst, against 0.5 ns. The output register is a scan flop of the
smallest size, and its output also feeds logic inside the tile and the
next flop of its scan chain, so repair put a buffer on it ahead of the
tile's and the top's port buffers.

Meeting 3.77 ns needs output registers that drive only their pin (a
stronger flop, no side loads and the scan path taken from elsewhere), no
second port buffer between the tile's pin and the top's, or an earlier tap
for the output registers within the 0.8 ns skew. The budget itself rests
on 2.7 ns for the vernier's setup, which chip integration has still to
give.

Utilization
~~~~~~~~~~~

The tile's routed layout is at 69.4% of its core, over the 68% of the
budget. Its placement was at 67.7% (``tile_place_2``), and the clock tree,
repair and antenna diodes added the rest. The check holds the budget
against the final layout, since the specification's definition does not
restrict it to placement.

Bad inputs
----------

Each check was run once on a bad input and failed. The bad inputs were made
from the global-route stage of the top and the routed tile.

.. list-table::
   :header-rows: 1

   * - input
     - check
     - result
   * - no routed top yet (default ``TARGETS_TOP_DIR``)
     - both
     - every item stops with ``missing netlist build/tg_top/final/tg_top.v``
       or ``missing layout``, FAIL
   * - tile folder without SPEF
     - check-flat-timing
     - ``missing parasitics``, FAIL
   * - tile SPEF cut after 3,000 nets
     - check-flat-timing
     - 121,368 loaded drivers without parasitics, FAIL in every session
   * - tclk at 3.0 ns and 1.0 ns hold uncertainty
     - check-flat-timing
     - setup -3.516 ns and hold -0.699 ns at slow func, FAIL in all four
   * - 2.5 ns source latency, tile 3's cells derated by 2.0
     - check-targets
     - insertion 6.418 ns, skew 1.320 ns at slow, FAIL
   * - the same with a derate command that does not parse
     - check-targets
     - session stops in the SDC, FAIL
   * - top DEF with tile 3 moved 15 um east and 10,000 more ``holdN``
       delay cells
     - check-targets
     - channel 35.00 um, hold cells 20.64% (block 5.77%), utilization
       65.7%, FAIL

Not checked
-----------

- Crosstalk, which the flat run leaves out as sign-off does.
- The typical corner, which neither check reads.
