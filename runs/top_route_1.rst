Top route 1: clock trunk to GDS
===============================

These runs took the placed top (``top_place_1``) through the clock trees,
timing repair at the slow and fast corners, global and detailed routing,
fill and the GDS merge, and ran the layout and timing checks of sign-off
on the result::

    make top-final top-final-image
    signoff run signoff/tg_top.toml --only layout,timing --out build/signoff/tg_top_lt -j 8

The whole make run took 227 s from the floorplan: 50 s to the legal
placement, 57 s for the clock trees and repair, 20 s for the global
route, 61 s for the detailed route on eight threads, 3 s for fill and
extraction, 23 s for the GDS and 8 s for the picture. Two runs from the
same netlist gave the same results. The sign-off run took 7.5 minutes.

Clock trees
-----------

``tclk`` has a trunk of our own (``flow/tg_top/cts.tcl``), and the tree
builder only fills in the trees below its taps. A buffer at the southwest
port drives one wire up the west end gap, which has no rows, to the strip.
From there repeaters about 320 um apart carry the clock along the first
rows above the tiles to the middle of the strip, and an H-tree of two
levels reaches a node above each tile's clock pin. Every node feeds:

- the tile's own tap at its clock pin,
- a buffer at the mouth of each channel over the tile, which feeds a tap
  for the registers in the channel and a tap at the height of the two
  macro clock pins,
- two taps for the strip registers, one for each half of the tile's width.

The period channel hangs on the node of tile 2. There are 53 trunk and tap
buffers, and the builder added 1,156 buffers below the taps and in the
``lclk`` tree, no leaf driving more than eight pins.

The tiles' registers come last, 0.98 ns (slow) and 0.42 ns (fast) behind
their clock pins, as the tiles' timing views give it. Every other tap was
padded with delay cells at its input until its registers met the tiles'
mean arrival at the slow corner, and the macro taps 0.3 ns earlier. That
took 48 delay cells. They slow with the corner much as the tiles' buffers
do, so the balance held at the fast corner without a second pass.

Arrival of each tap's sinks, midway between early and late, the tiles'
own trees included (``reports/4_1_cts_taps.txt``, ``6_final_taps.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow, tree
     - fast, tree
     - slow, routed
     - fast, routed
   * - insertion delay (latest sink)
     - 2.648 ns
     - 1.310 ns
     - 2.525 ns
     - 1.072 ns
   * - skew over all sinks
     - 0.373 ns
     - 0.176 ns
     - 0.377 ns
     - 0.159 ns
   * - skew over registers and tiles
     - 0.100 ns
     - 0.079 ns
     - 0.142 ns
     - 0.042 ns
   * - macro clock pins ahead of the registers
     - about 0.3 ns
     - about 0.15 ns
     - 0.29 to 0.35 ns
     - 0.12 to 0.15 ns

With the 5% derates ``report_clock_latency`` gives 2.041 to 2.651 ns at
slow and 0.867 to 1.125 ns at fast after routing, both within the block's
5.1 ns and 0.8 ns. ``lclk`` came from the tree builder alone, from the
north pin down the centre channel: 0.973 to 1.182 ns at slow and 0.407 to
0.480 ns at fast. Sign-off read a mean latency of 2.529 ns, a skew of
0.170 ns over the top's own registers and 61 ps of clock slew at typical.

A plain tree built from the port by the tree builder on the earlier
placement reached 2.24 ns with 0.45 ns of derated skew at slow, but left
the macro clock pins where they fell.

Timing repair
-------------

After the tree the SDC is read again with ``clock_tree_built`` set, and
setup and hold are repaired at both corners together.

Hold into the SRAMs' data, mask, address and enable pins needs about 1 ns
at slow. Where the worst pin of a register's output is under 0.1 ns, one
sg13g2_dlygate4sd3_1 goes on that output before it fans out to up to 16
pins. That took 357 cells after the tree and 31 more on the global routes.
Repair then handles the rest with a margin of 0.05 ns after the tree and 0
on the global routes. At a margin of 0.1 ns everywhere, or with repair's
own padding of ends that meet the margin narrowly, the global route stage
added 1,197 buffers and the hold cells reached 2.58% of the top's area.

The 71 hold buffers that placement had put in against ideal clocks are
removed before the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - top's cell area (um2)
     - rows used
     - worst setup (ns)
     - worst hold (ns)
     - hold cells
   * - placement
     - 37,045
     - 745,102
     - 62.0%
     - -0.220
     - -0.698 (ideal)
     -
   * - tree and repair
     - 34,339
     - 667,950
     - 55.6%
     - +0.325
     - +0.054
     - 0.88%
   * - global route and repair
     - 38,130
     - 692,041
     - 57.6%
     - +0.421
     - +0.087
     - 1.20%
   * - final, extracted
     - 38,130
     - 692,041
     - 57.6%
     - +0.048
     - +0.021
     - 1.20%
   * - sign-off
     -
     -
     -
     - +0.098
     - +0.025
     -

TNS is zero from the tree on. The hold cells are the 388 delay cells on
the write nets and 203 repair buffers, 8,335 um2. Slack is the worst over
both corners, the last rows with extracted wires, capacitance 12% up at
slow and 12% down at fast. The worst setup path after routing runs from a
FIFO head word in the strip to a macro enable register up a channel,
through a weak gate on the long wire::

    1.159    6.254 v _25872_/Y (sg13g2_nand3_1)
    1.511    7.765 ^ remap93181/Y (sg13g2_nor2_1)
    0.048   slack (MET)

The placement's slack of -0.220 ns is the reset into ``u_tile0``: the
reset synchronizer drives all its registers and the four tiles' ``rst_n``
as one tree, and tile 0's pin sat 22 buffers deep in it, 3.2 ns from the
register. The tree step now gives the four tile pins a net of their own
from the tree's root, and repair buffers it along the strip.

Routing
-------

The global route uses the adjustments of larger IHP blocks (0.65 on Metal2,
0.5 on Metal3, 0.15 on Metal4 and Metal5) and runs without
``-allow_congestion``, so overflow would stop it. It had none. A trial
with signals held to Metal4 and 0.9 on each layer did stop there, with
8,842 gcell edges short of tracks. 6,070 gcell edges were filled past
their adjusted capacity with tracks still free, nearly all vertical in
the channels between the macros and at their mouths. A diode goes beside every tile input and every gate that a tile
drives (3,033 in all), and antenna repair added 57 more.

Three changes were needed, each found at global or detailed route:

- The two period macros touched the offset macro west of them, whose
  Metal4 supply bars are laid out differently, and 64 VDD to VSS shorts
  stood on the shared edge. The stack now stands apart from it (at least
  0.2 um, 0.28 um as placed).
- The first detailed route ended with five violations at the macros' pin
  edges, on the Metal2 track 0.10 or 0.26 um from the edge, where pins of
  two nets stand 0.25 um apart. A rip-up of those nets gave four. Each
  macro now moves by under half a track so that the nearest Metal2 track
  stands 0.36 um from its pin edge. Channels are 59.76 um and the period
  channel 69.86 um.
- Holding every register but the macros' own in the strip took the
  channels from 68-76% to 48-61% of their rows, but the router's own
  trial on that placement foresaw 139,878 violations, against 2,260 on the
  placement without it. The worst places were the mouths of the centre
  channels, where the wires to the registers held in the strip turn. We
  dropped it.

.. list-table::
   :header-rows: 1

   * - figure
     - first detailed route
     - final
   * - macro pin edges
     - as placed
     - 0.36 um from a track
   * - violations left
     - 5
     - 0
   * - detailed route time (8 threads)
     - about 4 minutes
     - 61 s
   * - wire (sign-off)
     -
     - 3.31 m, none above Metal5

Fill is plain fill cells. The GDS merges the kit's cells, both SRAMs'
layouts and ``build/tg_tile/final/tg_tile.gds``. The SRAMs' own layouts
hold four empty cells each (the bit-cell kit's edges and corners), which
the merge script's check of every called cell takes for missing layouts.
The top therefore runs a copy of the script that checks only the cells
that the DEF places, made in the build folder.

Sign-off
--------

All 15 checks of layout and timing passed (SIGNOFF PARTIAL, the rest not
run): placement, grid, antenna, parasitics, electrical, macros, corners,
slack, exceptions, clocks, constrained, sdc, routing (no violation), power
(250.8 mW, of it 187.9 mW in the macros) and IR (0.21% static drop with
ideal supplies). Shift mode met setup by 1.41 ns and hold by 0.074 ns.

Not checked
-----------

- DRC and LVS of the top's GDS, with the SRAMs' duplicated sub-cells
  (renamed with ``$1`` by the merge) and the 0.28 um gaps between macros.
- The stricter antenna deck of the closing notes on the top's GDS.
- The edge-output rule. The latest edge pin is reached 4.43 ns after the
  ``tclk`` port edge at slow (1.75 ns at fast), against 3.77 ns. The tile
  pins see the clock about 1.5 ns after the port, about what the rule
  leaves for the trunk, and the tile's own clock to output takes the rest.
- Equivalence of the routed netlist with the RTL after repair, which
  rebuilt cones of logic, and a shift through the stitched chains.
- Flat timing through the tiles, which sign-off times by their views.
