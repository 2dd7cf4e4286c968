Tile area 1: the routed tile's cells by unit and by class
=========================================================

The routed tile of release 1.0.1 (commit 3261453) holds 33,939 standard
cells with 545,938 um2 of area, fill and decap left out. This tile was
signed off in ``tile_signoff_3``, and its final stage is
``build/tg_tile/6_final.def``. We sorted its cells twice, once by the RTL
unit that they serve and once by the class of cell, to see where the area
goes before any change to the tile.

The tables below come from::

    make tile-area

which runs ``flow/area_account.py`` on the kit's cell LEF and the tile's
floorplan and final DEFs, and writes
``build/tg_tile/reports/6_final_area_account.txt``. The run takes about 2 s.
Each table adds up to 33,939 cells and 545,938 um2, the cell area that
sign-off reports for the tile.

Method
------

- Every register belongs to the unit in its instance name
  (``g_channel[3].u_queue.entry_fine[4][7]`` belongs to the event queue).
  The flops at the tile level (``offset_q``, ``pf_control_q`` and the like)
  make up the tile input registers.
- Combinational cells have anonymous names. Each one is followed forward
  through other combinational cells to the first registers, clock gate or
  output ports that it reaches. Its count and area are then split evenly
  over the units of those endpoints. The clock tree and the port buffers
  are recognized by name and have rows of their own.
- The unshared column is the logic whose fan-out reaches one unit only.
  It does not depend on how shared logic is split.
- In the class table, flops count at their routed master, so the scan swap
  and any later change of size are inside the flop rows. The other cells
  of the floorplan count at their floorplan master, and their change of
  master since then makes up the resizing row. Cells added later are
  sorted by the names that repair, the clock tree builder and port
  buffering give them, with the patterns of ``flow/cell_growth.py``.
- Figures are rounded so that every column adds up to its printed total.

Note that the split by fan-out is a method and not a measurement of where
each gate sits. A gate that feeds two units is booked half to each,
whatever its function, and the logic of a unit that shares much of its
cone carries that choice.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - flop um2
     - logic um2
     - unshared logic um2
     - um2
     - share
   * - event queue
     - 21,934
     - 2,568
     - 163,307
     - 177,144
     - 149,345
     - 340,451
     - 62.4%
   * - channel counters
     - 4,310
     - 304
     - 19,318
     - 37,706
     - 12,338
     - 57,024
     - 10.4%
   * - edge adders
     - 2,620
     - 544
     - 34,568
     - 18,559
     - 15,061
     - 53,127
     - 9.7%
   * - launch pipeline
     - 855
     - 215
     - 13,655
     - 5,431
     - 4,846
     - 19,086
     - 3.5%
   * - prefetch queue
     - 1,215
     - 255
     - 16,194
     - 8,262
     - 7,889
     - 24,456
     - 4.5%
   * - group control
     - 352
     - 40
     - 2,540
     - 2,931
     - 2,560
     - 5,471
     - 1.0%
   * - mode registers
     - 46
     - 12
     - 762
     - 309
     - 223
     - 1,071
     - 0.2%
   * - status select
     - 310
     - 32
     - 2,032
     - 2,659
     - 2,451
     - 4,691
     - 0.9%
   * - tile input registers
     - 484
     - 340
     - 21,591
     - 984
     - 136
     - 22,575
     - 4.1%
   * - clock gate
     - 6
     - 0
     - 0
     - 79
     - 60
     - 79
     - 0.0%
   * - output ports
     - 22
     - 0
     - 0
     - 239
     - 7
     - 239
     - 0.0%
   * - unloaded cells
     - 7
     - 0
     - 0
     - 49
     - 49
     - 49
     - 0.0%
   * - clock tree
     - 1,026
     - 0
     - 0
     - 12,098
     - 12,098
     - 12,098
     - 2.2%
   * - port buffers
     - 752
     - 0
     - 0
     - 5,521
     - 5,521
     - 5,521
     - 1.0%
   * - routed tile
     - 33,939
     - 4,310
     - 273,967
     - 271,971
     - 212,586
     - 545,938
     - 100.0%

The clock gate row holds the gate itself (31 um2) and the logic of its
enable. The output ports row is the share of logic whose fan-out reaches
output ports, nearly all of it logic that also feeds queue registers.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - share
   * - flops: queue entries
     - 1,824
     - 115,835
     - 21.2%
   * - flops: queue free ranks
     - 384
     - 24,386
     - 4.5%
   * - flops: queue outputs
     - 360
     - 23,086
     - 4.2%
   * - flops: adder sum and wait
     - 544
     - 34,568
     - 6.3%
   * - flops: channel counters
     - 304
     - 19,318
     - 3.5%
   * - flops: offset input
     - 256
     - 16,257
     - 3.0%
   * - flops: other inputs
     - 84
     - 5,334
     - 1.0%
   * - flops: prefetch queue
     - 255
     - 16,194
     - 3.0%
   * - flops: launch context
     - 215
     - 13,655
     - 2.5%
   * - flops: control, status, mode
     - 84
     - 5,334
     - 1.0%
   * - clock gate
     - 1
     - 31
     - 0.0%
   * - synthesis logic
     - 22,721
     - 214,729
     - 39.3%
   * - resizing
     -
     - 1,950
     - 0.4%
   * - tie cells
     - 2
     - 15
     - 0.0%
   * - port buffers
     - 752
     - 5,521
     - 1.0%
   * - repair: slew
     - 51
     - 510
     - 0.1%
   * - repair: setup
     - 4,094
     - 29,698
     - 5.4%
   * - repair: fanout
     - 982
     - 7,419
     - 1.4%
   * - repair: wire length
     - 0
     - 0
     - 0.0%
   * - repair: capacitance
     - 0
     - 0
     - 0.0%
   * - hold cells
     - 0
     - 0
     - 0.0%
   * - antenna diodes
     - 0
     - 0
     - 0.0%
   * - clock tree
     - 1,026
     - 12,098
     - 2.2%
   * - routed tile
     - 33,939
     - 545,938
     - 100.0%

Combinational cells by master
-----------------------------

These are the 27,850 cells that the unit table splits by fan-out, so the
clock tree, the clock gate and the port buffers are left out. The last
column is the part of their area that goes to the event queue.

.. list-table::
   :header-rows: 1

   * - master
     - cells
     - um2
     - event queue um2
   * - sg13g2_a22oi_1
     - 5,980
     - 65,101
     - 53,637
   * - sg13g2_nand2_1
     - 3,015
     - 21,882
     - 13,811
   * - sg13g2_buf_1
     - 2,823
     - 20,488
     - 12,345
   * - sg13g2_inv_1
     - 3,646
     - 19,846
     - 14,324
   * - sg13g2_o21ai_1
     - 2,045
     - 18,552
     - 12,061
   * - sg13g2_nand3_1
     - 1,530
     - 13,880
     - 13,644
   * - sg13g2_xnor2_1
     - 755
     - 10,959
     - 4,630
   * - sg13g2_a21oi_1
     - 1,150
     - 10,433
     - 6,568
   * - sg13g2_xor2_1
     - 644
     - 9,348
     - 4,761
   * - sg13g2_a221oi_1
     - 442
     - 6,416
     - 4,906
   * - sg13g2_nor2b_1
     - 693
     - 6,287
     - 3,039
   * - sg13g2_nor2_1
     - 813
     - 5,900
     - 3,063
   * - sg13g2_and4_1
     - 362
     - 5,254
     - 5,008
   * - sg13g2_nand4_1
     - 420
     - 4,572
     - 2,945
   * - sg13g2_buf_2
     - 444
     - 4,028
     - 2,041
   * - 30 other masters
     - 3,088
     - 31,375
     - 20,361
   * - all
     - 27,850
     - 254,321
     - 177,144

What dominates
--------------

- Flops take 273,967 um2, half of the cell area, and the event queue's
  2,568 flops alone take 163,307 um2 (29.9%). The queue entries are the
  largest purpose, with 1,824 flops and 115,835 um2 (21.2%). Of these the
  fine codes (``entry_fine``) are 960 flops and 60,964 um2, the release
  clocks (``entry_release``) 480 flops and 30,482 um2, the types 192 flops,
  and the valid and due bits 96 flops each. The adders' sum and wait
  registers (544 flops, 34,568 um2), the queues' free ranks (384 flops,
  24,386 um2) and the queue output registers (360 flops, 23,086 um2) come
  next.
- By fan-out the event queue takes 340,451 um2 (62.4%), with 177,144 um2
  of the 254,321 um2 of split logic. Of that logic, 149,345 um2 reaches the
  queue alone.
- The queue's largest logic is and-or selection. The largest master
  is sg13g2_a22oi_1, with 5,980 cells and 65,101 um2, of which 53,637 um2
  goes to the queue. Their outputs are combined by nand3, and4 and nand2
  gates (2,406, 1,283 and 1,136 of their loads), and nand3 gates drive the
  data pins of 938 of the 1,824 entry flops. The nand3 and and4 gates go
  almost wholly to the queue (13,644 of 13,880 um2 and 5,008 of
  5,254 um2). The smallest buffer and inverter (buf_1, inv_1) take
  40,334 um2 together.
- The channel counters' row rests most on the method. 48,383 um2 of logic
  reaches registers of both the queue and the counters' collision and
  overflow flags (``collision_pending``, ``overflow_pending``), and half of
  it is booked to the counters. Their unshared logic is 12,338 um2.
- Setup repair added 4,094 cells (29,698 um2, 5.4%) and fanout repair 982
  (7,419 um2). The clock tree is 2.2% and the port buffers 1.0%. The tile
  has no hold cells and no antenna diodes.
- Every flop of the kit has a reset pin, so the 3,060 flops that the RTL
  leaves without reset have theirs tied inactive. 546 buffers and
  inverters (3,687 um2) carry the two tie cells' values to those pins and
  to 48 data pins. They are split by fan-out like any other logic.
- Seven cells drive nothing (49 um2). Synthesis drove the six scan outputs
  from the tie-low net through buffers (``_49163_`` to ``_49168_``). Scan
  stitching then drove the ports from the chains through new port buffers,
  which left those six and a repair inverter in front of one of them
  without a load.

Checks of the script
--------------------

The script stops when a register has no unit, a flop has no purpose, an
added cell has no class, or a table does not add up. Each case below was a
copy of the final DEF with one change, in a scratch folder, and each run
exited with status 1 and printed no table:

- a repair cell renamed from ``rebuffer13`` to ``spare13`` gave
  ``no class for spare13 (sg13g2_inv_2)``
- the mode registers renamed to ``u_spare`` gave
  ``no unit for u_spare.channel_enable[0]$_DFFE_PN1P_ (sg13g2_sdfrbpq_1)``
- the free ranks renamed to ``spare_rank`` gave
  ``no flop class for g_channel[0].u_queue.spare_rank[0][0]$_DFF_PN1_ (sg13g2_sdfrbpq_1)``
- the DEF without its COMPONENTS header and end gave
  ``no COMPONENTS section in ...``
- the DEF without its NETS section gave ``no NETS section in ...``
- the floorplan DEF given in place of the LEF gave ``no cell sizes in ...``

The real inputs pass with status 0 (``make tile-area``, above).

No input reaches the two checks of the totals, because every cell either
lands in a row or stops the script. Two scratch copies of the script were
run instead. One without the resizing row stopped with
``the classes give 33939 cells and 543987.96 um2 against 33939 cells and
545938.44 um2``, and one that dropped the unloaded cells stopped with
``the units give 33932.000 cells and 545889.46 um2``. ``make tile-area``
with ``TILE`` set to an empty folder failed and left no report behind.

Not checked
-----------

- The split by fan-out was not compared with a synthesis that keeps the
  units apart, so the logic per unit is a figure of the method. The flop
  rows and the unshared column rest only on names and connections.
- The account covers the tile only. The top was not accounted here.
- The DEFs are those of the release build in the build folder. Nothing
  was rebuilt for this record.
