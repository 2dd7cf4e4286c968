Top placement 1: floorplan, scan and placement of tg_top
========================================================

These runs took the top from its netlist (``top_synth_1``, the RTL with
``u_tile0`` to ``u_tile3``) through the floorplan, the power grid, the scan
swap, global placement with chain stitching and legal placement with
repair (``make top-place``). The tiles are the placed tile's abstract
(632.16 x 1258.74 um) and its slow timing view, both from the tile flow of
the same session.

Floorplan
---------

The die is as wide as the macro row: two 40 um end gaps, 16 offset macros
and the stacked period macros turned by 90 degrees (118.78 um each), eight
60 um offset channels and the 70 um centre channel give 2649.28 um, and
2649.60 um on the site grid. Its height is the tiles' lift (30 um), the
tiles (1258.74 um), the strip (320 um) and the macro row (784.48 um), on
the row grid.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2649.60 x 2404.08 um (6.37 mm2)
   * - core
     - 2578.56 x 2388.96 um
   * - rows left by tiles, macros and halos
     - 1,204,567 um2
   * - cells of the top at placement
     - 33,449 (717,062 um2)
   * - utilization of the rows
     - 59.5%

The strip was first 225 um as planned. With the tile's timing view, repair
buffered the long nets into the tiles and the cell area rose from 576,000
to about 720,000 um2, which filled the rows to 74%. We raised the strip to
320 um for the 62% target, leaving a few points for the clock tree and hold
repair.

The power grid passes ``check_power_grid`` on VDD and VSS. Three changes
were needed to get there:

- Metal5 straps over a rail, even of the same net, stopped that rail's via
  stacks to TopMetal1. They are now 1 um wide and lie midway between rails.
- At a 75.6 um pitch some 50 um channels between the table macros got no
  TopMetal1 strap of one net. TopMetal1 now runs in pairs at 43.48 um, under
  48 um so that each channel holds a strap of both nets.
- The TopMetal2 straps over the tiles were cut off from the rest of the
  grid, since the tiles block TopMetal1. The pair pitch is now a fifteenth
  of the tile pitch and one pair stands in each 20 um gap between tiles.

Placement
---------

Timing is at the slow corner with ideal clocks, 5% OCV derates and the
uncertainties of the limits, ``scan_en`` free and ``test_mode`` at 0.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - no tile view, strip 225 um
     - tile view, strip 320 um
   * - worst setup slack
     - -2.376 ns
     - +0.542 ns
     - +0.257 ns
   * - TNS
     - -10.73 ns
     - 0
     - 0
   * - worst hold slack (ideal clocks)
     - -0.641 ns
     - -0.636 ns
     - -0.669 ns
   * - cell area of the top
     - 589,027 um2
     - 576,141 um2
     - 717,062 um2
   * - utilization of the rows
     -
     - 60.6%
     - 59.5%

The first run (first RTL, no tile view) had two faults of the flow. About
200 cells were left on the tiles when global placement stopped, and
legalization carried them up to 670 um, some to the band below the tiles,
with no repair after. Global placement now runs inside a fence above the
tile row, legalizes at once, and repair follows the port buffers and each
legalization. The same run
timed the resets through the test-mode bypass against the functional bound
(-0.89 ns at ``u_status.status_sel``), because the flow had freed
``test_mode``. In functional mode the bypass is off, and in shift mode the
bound is 20 ns, so the flow now keeps ``test_mode`` at 0.

Worst paths of the last run, by kind:

.. list-table::
   :header-rows: 1

   * - slack
     - kind
     - worst path
   * - +0.257 ns
     - table macro read
     - ``g_group[1].u_slice.g_bank[0].u_bank.u_sram.u_macro/A_DOUT[49]`` to
       ``capture[49]``, 5.44 ns of clock to output
   * - +0.381 ns
     - FIFO pop
     - ``g_group[2].u_slice.u_fifo.read_pointer[2]`` to ``head_word[11]``
   * - +0.642 ns
     - into the tiles
     - ``u_tclk_reset.u_sync.data_out`` to ``u_tile0/rst_n``
   * - +1.923 ns
     - lclk to tclk, bounded
     - FIFO storage to ``head_word``
   * - +1.972 ns
     - edge outputs
     - ``u_tile1/edge_valid[30]`` to ``edge_valid[62]``
   * - +2.744 ns
     - lclk inputs
     - ``link_valid[0]`` to the FIFO storage
   * - +3.836 ns
     - offset bus
     - ``g_group[1].u_slice.g_bank[0].u_bank.offset_word[53]`` to
       ``u_tile1/offset_data[53]``

The target at placement (WNS of at least -0.33 ns) is met. The macro read
path is the one the plan expected to bind, with about 0.6 ns of margin
before wires, and the capture registers sit in the channels beside the pins.
The reset into the tiles comes from one register that drives all four
tiles across the die. If the clock tree takes its margin, a register per
tile, placed at the tile's north edge, would cut that wire.

Hold at the offset macros' ``A_DIN`` and ``A_BM`` pins misses by up to
0.67 ns with ideal clocks, as the design review foresaw. It belongs to hold
repair after the clock tree, on the compact write nets before they fan out.

Congestion
----------

A global route after placement, with the capacity derated by 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, fits within the full
capacity of every gcell edge: no overflow. Against the derated capacity
29,467 tracks are over in 10,464 gcell edges, 86% of them vertical in the
channels between the table macros and most of the rest vertical in the
strip. The worst edges carry twice their derated capacity, along the macro
pins in the two offset channels of tile 2 and along the period macros' pins
in the centre channel, which also carries the links of groups 1 and 2, sync
and status. Detailed routing will show whether the channels of about 60 um hold.

Scan and pins
-------------

6,806 flops were swapped to scan flops. The five lclk chains hold 540 or
541 flops and the three tclk chains 1,367 or 1,368. No chain ends on a
synchronizer's first stage. Three tclk chains cannot meet the plan's limit
of about 600 flops, for which seven would be needed. The ``scan_en`` tree reaches all 6,810
enable pins (four of them the tiles') with no net above eight loads.

Every edge output leaves the south edge straight below its tile pin, within
0.16 um. The 216 north pins stand in the end gaps and the centre channel
only. 1,689 ports have a buffer of their own, which repair may not remove.

The early sign-off run on ``build/tg_top/3_2_place.def`` passed lock, sdc,
constrained and exceptions in both modes (SIGNOFF PARTIAL), with a scratch
copy of the configuration that adds a design file and ``[[timing.port]]``
entries for the scan ports and for the shift mode.

Not checked
-----------

- Clock tree, hold repair, routing and the fast corner.
- IR drop of the grid.
- Equivalence of the placed netlist with the RTL, and a shift through the
  stitched chains.
- The netlist of ``make top-synth``, which needs the RTL change in
  ``top_synth_1``.
