Power 2: release 1.3's power against release 1.2's
==================================================

We compared the sign-off command's power reports of release 1.3's
recording run with those of release 1.2 (run ``power_1``), by level, by
unit and by class, at the typical corner. The tile, the top and the
memory test's configurations of both releases were read, with each
release's routed netlists. The tables below were written by::

    python3 flow/power_account.py \
        --liberty $LIB/sg13g2_stdcell_typ_1p20V_25C.lib \
        --liberty $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
        --liberty $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
        --release 1.2 $R12/tg_tile $R12/tg_tile.v $R12/tg_top $R12/tg_top.v \
        --release 1.3 $R13/tg_tile $R13/tg_tile.v $R13/tg_top $R13/tg_top.v

and, for the memory test, the same with ``tg_top_memtest`` as the top and,
for release 1.3, ``tg_tile_memtest`` as the tile. The script checked that
every level's instances add up to the report's figure.

Where the power went
--------------------

- The block fell from 264.87 to 195.98 mW, under the goal of 200 mW. The
  table macros gave 43.89 mW, the tiles 4 x 6.36 mW, and the top's own
  cells rose by 0.44 mW.
- The macros' 51.00 mW equals release 1.1's 51.0 mW, whose BIST port was
  tied off, so a table access is now charged once.
- In the tile the event queues fell by 3.95 mW and the counters by
  1.08 mW, the clock tree by 1.37 mW. The other units kept their figures to
  0.01 mW, as the gates stand only in front of the entries and the
  counters. The tile's 22.10 mW meets the goal of 24.0 mW.
- The top's clock trunk and trees rose by 0.35 mW, and its registers and
  logic by 0.08 mW, with the layout of release 1.3 (run
  ``power_layout_1``).
- In the memory test's session each tile now counts at 0.51 mW, the
  figure of a tile whose clock is stopped, against 28.46 mW before, and
  the block came to 283.84 mW. Its macros still draw 236.18 mW, since both
  ports of a macro are enabled during a test access.

Not split: a register's power between its clock pin and its data, and a
macro's between its two ports, as in run ``power_1``. Glitch power is left
out, since the activity comes from a simulation without cell delays.

Workload
--------

.. list-table:: Power by level
   :header-rows: 1

   * - part
     - 1.2 (mW)
     - 1.3 (mW)
     - change (mW)
   * - tile, one instance
     - 28.46
     - 22.10
     - -6.36
   * - tiles, 4 instances
     - 113.85
     - 88.41
     - -25.44
   * - top's own cells
     - 56.13
     - 56.58
     - +0.44
   * - table macros, 18 instances
     - 94.89
     - 51.00
     - -43.89
   * - total
     - 264.87
     - 195.98
     - -68.89

Release 1.2: sign-off's power_mw is 28.46 mW for the tile and 264.87 mW for the block.
Release 1.3: sign-off's power_mw is 22.10 mW for the tile and 195.98 mW for the block.

.. list-table:: Tile by unit
   :header-rows: 1

   * - unit
     - 1.2 (mW)
     - 1.3 (mW)
     - change (mW)
   * - event queues
     - 13.88
     - 9.94
     - -3.95
   * - counters and delay registers
     - 1.54
     - 0.46
     - -1.08
   * - edge adders
     - 2.16
     - 2.16
     - +0.00
   * - launch pipeline
     - 1.29
     - 1.29
     - +0.00
   * - prefetch queue
     - 1.50
     - 1.51
     - +0.01
   * - group control
     - 0.23
     - 0.24
     - +0.01
   * - mode registers
     - 0.06
     - 0.06
     - +0.00
   * - status registers
     - 0.14
     - 0.14
     - +0.00
   * - input registers
     - 2.29
     - 2.30
     - +0.01
   * - clock gate and clock tree
     - 5.28
     - 3.91
     - -1.37
   * - output ports
     - 0.08
     - 0.08
     - +0.00
   * - fill, decap and antenna cells
     - 0.00
     - 0.00
     - +0.00
   * - unattributed logic
     - 0.01
     - 0.01
     - +0.01
   * - total
     - 28.46
     - 22.10
     - -6.36

.. list-table:: Top's own cells and macros by unit
   :header-rows: 1

   * - unit
     - 1.2 (mW)
     - 1.3 (mW)
     - change (mW)
   * - link FIFOs
     - 10.90
     - 10.80
     - -0.10
   * - packet decoders
     - 0.35
     - 0.36
     - +0.00
   * - period prefetch
     - 7.58
     - 7.73
     - +0.14
   * - offset banks
     - 15.42
     - 15.51
     - +0.10
   * - period banks
     - 1.59
     - 1.65
     - +0.06
   * - 256x64 macros, both ports
     - 89.35
     - 48.13
     - -41.22
   * - 256x32 macros, both ports
     - 5.54
     - 2.87
     - -2.67
   * - memory test
     - 2.50
     - 2.52
     - +0.01
   * - status
     - 0.53
     - 0.53
     - +0.00
   * - burst sync
     - 0.06
     - 0.06
     - +0.00
   * - reset synchronizers
     - 0.08
     - 0.08
     - +0.00
   * - wake and read slot
     - 0.16
     - 0.17
     - +0.01
   * - clock trunk, taps and trees
     - 13.85
     - 14.20
     - +0.35
   * - buses into the tiles
     - 1.09
     - 1.15
     - +0.06
   * - output ports
     - 0.36
     - 0.34
     - -0.01
   * - fill, decap and antenna cells
     - 0.00
     - 0.00
     - +0.00
   * - unattributed logic
     - 1.67
     - 1.49
     - -0.18
   * - total
     - 151.02
     - 107.58
     - -43.45

.. list-table:: Tile by class
   :header-rows: 1

   * - class
     - 1.2 (mW)
     - 1.3 (mW)
     - change (mW)
   * - clock tree
     - 5.28
     - 3.89
     - -1.39
   * - registers (clock pin and data)
     - 17.55
     - 12.63
     - -4.92
   * - combinational
     - 5.63
     - 5.58
     - -0.05
   * - leakage
     - 0.01
     - 0.01
     - +0.00
   * - total
     - 28.46
     - 22.10
     - -6.36

.. list-table:: Top's own cells and macros by class
   :header-rows: 1

   * - class
     - 1.2 (mW)
     - 1.3 (mW)
     - change (mW)
   * - clock tree
     - 13.85
     - 14.20
     - +0.35
   * - registers (clock pin and data)
     - 33.12
     - 33.19
     - +0.07
   * - combinational
     - 9.16
     - 9.18
     - +0.01
   * - 256x64 macros, both ports
     - 89.35
     - 48.13
     - -41.22
   * - 256x32 macros, both ports
     - 5.54
     - 2.87
     - -2.67
   * - leakage
     - 0.01
     - 0.01
     - +0.00
   * - total
     - 151.02
     - 107.58
     - -43.45

.. list-table:: Block by class, tiles included
   :header-rows: 1

   * - class
     - 1.2 (mW)
     - 1.3 (mW)
     - change (mW)
   * - clock tree
     - 34.97
     - 29.77
     - -5.20
   * - registers (clock pin and data)
     - 103.32
     - 83.70
     - -19.62
   * - combinational
     - 31.67
     - 31.48
     - -0.19
   * - 256x64 macros, both ports
     - 89.35
     - 48.13
     - -41.22
   * - 256x32 macros, both ports
     - 5.54
     - 2.87
     - -2.67
   * - leakage
     - 0.04
     - 0.04
     - +0.00
   * - total
     - 264.87
     - 195.98
     - -68.89

Release 1.2, tile, leakage included: clock tree 5.28 mW against 5.28, registers (clock pin and data) 17.55 mW against 17.55, combinational 5.63 mW against 5.63.
Release 1.2, top, leakage included: clock tree 13.85 mW against 13.85, registers (clock pin and data) 33.12 mW against 33.12, combinational 9.17 mW against 9.17.
Release 1.2: the BIST port has the clock, enables and address of the functional port at 18 of 18 macros.
Release 1.3, tile, leakage included: clock tree 3.89 mW against 3.89, registers (clock pin and data) 12.63 mW against 12.63, combinational 5.58 mW against 5.58.
Release 1.3, top, leakage included: clock tree 14.20 mW against 14.20, registers (clock pin and data) 33.20 mW against 33.20, combinational 9.18 mW against 9.18.
Release 1.3: the BIST port has the clock, enables and address of the functional port at 0 of 18 macros.

Memory test
-----------

.. list-table:: Power by level
   :header-rows: 1

   * - part
     - 1.2 memory test (mW)
     - 1.3 memory test (mW)
     - change (mW)
   * - tile, one instance
     - 28.46
     - 0.51
     - -27.95
   * - tiles, 4 instances
     - 113.85
     - 2.05
     - -111.79
   * - top's own cells
     - 45.12
     - 45.61
     - +0.48
   * - table macros, 18 instances
     - 236.18
     - 236.18
     - +0.00
   * - total
     - 395.15
     - 283.84
     - -111.31

Release 1.2 memory test: sign-off's power_mw is 28.46 mW for the tile and 395.15 mW for the block.
Release 1.3 memory test: sign-off's power_mw is 0.51 mW for the tile and 283.84 mW for the block.
