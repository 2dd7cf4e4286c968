Power 1: release 1.2's power by level, unit and class
=====================================================

We sorted the power of release 1.2 (commit bbd0b10) by level, by RTL unit
and by class of cell. The figures are the sign-off command's power reports
of that release at the typical corner, kept with its routed netlists from
the last sign-off runs of that commit (``R`` below):

- ``tg_tile``: the tile on tile 0's activity of the top's ``workload`` run,
  28.46 mW;
- ``tg_top``: the top's own cells and macros on ``workload``, 151.02 mW,
  with each of the four tile instances counted at the tile's 28.46 mW,
  264.87 mW in all;
- ``tg_top_memtest``: the same top during the memory test's session,
  281.30 mW of its own and 395.15 mW in all.

Each report has an ``instances.tsv`` (internal, switching and leakage power
of every instance) and a ``report.json`` with the check's figures. The
saved top report carries the verdict FAIL from its exceptions and levels
checks. Its power check passed, with the release's 264.87 mW.

The tables below come from::

    R=FOLDER_WITH_THE_RELEASE_1_2_REPORTS
    LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib
    SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    python3 flow/power_account.py \
        --liberty $LIB/sg13g2_stdcell_typ_1p20V_25C.lib \
        --liberty $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
        --liberty $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
        --release 1.2 $R/tg_tile $R/tg_tile_final/tg_tile.v \
                      $R/tg_top $R/tg_top_final/tg_top.v

It runs in about 8 s. A second ``--release`` adds a column for a later
release and the change, which is how the table of release 1.3 will be made.

Method
------

- The script stops when a level's instances do not add up to the
  report's ``power_mw`` within 0.01 mW, when a file, column or pin is
  missing, when a row does not parse, when the report and the netlist hold
  different instances, and when a register matches no unit.
- A register belongs to the unit in its instance name. The fail flags and
  BIST enables in the banks belong to the memory test.
- The clock tree is every buffer, inverter and clock gate found by walking
  back from the clock pins of registers, macros and tiles, plus the cells
  named ``clkbuf_*`` and ``clock_*``.
- Every other cell is followed forward through combinational cells to the
  registers, macro pins, tile input pins and output ports that it reaches,
  and goes to the unit that holds most of them. A tie or no endpoint puts
  it on the unattributed row. A macro's BIST data, mask and enable pins
  count for the memory test, its other pins for its bank, and a tile's
  input pins for the buses into the tiles.
- Classes take internal and switching power, and the leakage of every cell
  is one class. Each class with its leakage equals the report's own clock,
  sequential and combinational figure to 0.01 mW at both levels, so the
  clock tree found here is the one the report counts.

The script was seen to stop on bad inputs: on the tile's ``instances.tsv``
cut off in the middle of row 46,593 (``a power figure does not parse``), on
its ``report.json`` with ``power_mw`` set to 28.50 (``the tile's instances
add up to 28.462 mW, its report says 28.500 mW``), on a renamed column, on
the tile's netlist given for the top and on a missing report folder.

By level
--------

.. list-table:: Power by level
   :header-rows: 1

   * - part
     - mW
     - share
   * - tile, one instance
     - 28.46
     - 10.7%
   * - tiles, 4 instances
     - 113.85
     - 43.0%
   * - top's own cells
     - 56.13
     - 21.2%
   * - table macros, 18 instances
     - 94.89
     - 35.8%
   * - total
     - 264.87
     - 100.0%

Both totals match the reports: 28.46 mW for the tile and 264.87 mW for the
block.

By unit
-------

.. list-table:: Tile by unit
   :header-rows: 1

   * - unit
     - mW
     - share
   * - event queues
     - 13.88
     - 48.8%
   * - counters and delay registers
     - 1.54
     - 5.4%
   * - edge adders
     - 2.16
     - 7.6%
   * - launch pipeline
     - 1.29
     - 4.5%
   * - prefetch queue
     - 1.50
     - 5.3%
   * - group control
     - 0.23
     - 0.8%
   * - mode registers
     - 0.06
     - 0.2%
   * - status registers
     - 0.14
     - 0.5%
   * - input registers
     - 2.29
     - 8.0%
   * - clock gate and clock tree
     - 5.28
     - 18.6%
   * - output ports
     - 0.08
     - 0.3%
   * - fill, decap and antenna cells
     - 0.00
     - 0.0%
   * - unattributed logic
     - 0.01
     - 0.0%
   * - total
     - 28.46
     - 100.0%

.. list-table:: Top's own cells and macros by unit
   :header-rows: 1

   * - unit
     - mW
     - share
   * - link FIFOs
     - 10.90
     - 7.2%
   * - packet decoders
     - 0.35
     - 0.2%
   * - period prefetch
     - 7.58
     - 5.0%
   * - offset banks
     - 15.42
     - 10.2%
   * - period banks
     - 1.59
     - 1.1%
   * - 256x64 macros, both ports
     - 89.35
     - 59.2%
   * - 256x32 macros, both ports
     - 5.54
     - 3.7%
   * - memory test
     - 2.50
     - 1.7%
   * - status
     - 0.53
     - 0.3%
   * - burst sync
     - 0.06
     - 0.0%
   * - reset synchronizers
     - 0.08
     - 0.1%
   * - wake and read slot
     - 0.16
     - 0.1%
   * - clock trunk, taps and trees
     - 13.85
     - 9.2%
   * - buses into the tiles
     - 1.09
     - 0.7%
   * - output ports
     - 0.36
     - 0.2%
   * - fill, decap and antenna cells
     - 0.00
     - 0.0%
   * - unattributed logic
     - 1.67
     - 1.1%
   * - total
     - 151.02
     - 100.0%

By class
--------

The script prints one class table for each level and one for the block.
They stand side by side here.

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - class
     - tile
     - top's own cells and macros
     - block, four tiles included
   * - clock tree
     - 5.28
     - 13.85
     - 34.97
   * - registers (clock pin and data)
     - 17.55
     - 33.12
     - 103.32
   * - combinational
     - 5.63
     - 9.16
     - 31.67
   * - 256x64 macros, both ports
     -
     - 89.35
     - 89.35
   * - 256x32 macros, both ports
     -
     - 5.54
     - 5.54
   * - leakage
     - 0.01
     - 0.01
     - 0.04
   * - total
     - 28.46
     - 151.02
     - 264.87

Where the power goes
--------------------

The 18 table macros take 94.89 mW of the block's 264.87 mW, and 89.35 mW of
that is in the sixteen offset macros at 5.58 mW each. The four tiles take
113.85 mW, and in each tile the event queues take 13.88 of 28.46 mW, 9.43
mW of it in their 2,088 registers. Averaged by unit, the tile's registers
draw 4.5 to 7.1 uW each, so a unit's power follows its register count. At the
top the offset banks take 15.42 mW, 9.55 mW of it in the 1,024 capture
registers at the macro outputs, and the link FIFOs 10.90 mW, 7.02 mW of it
in 2,560 storage registers on lclk. The clock trees take 34.97 mW of the
block (5.28 mW in each tile and 13.85 mW at the top), and the registers
103.32 mW.

The memory test's report goes through the same command with its own name
and top report::

    --release "1.2 memory test" $R/tg_tile $R/tg_tile_final/tg_tile.v \
                                $R/tg_top_memtest $R/tg_top_final/tg_top.v

Its tables match the report's 395.15 mW: 236.18 mW in the macros (221.46 mW
in the offset macros), 45.12 mW in the top's own cells and 113.85 mW in the
four tiles at their ``workload`` figure.

What is not split
-----------------

- Registers are one class. The Liberty gives a flop's clock pin an
  unconditioned table and tables whose condition holds while D equals Q,
  and the reports hold neither the states of D and Q nor the activity of
  the tile's gated clock. For scale, the unconditioned table alone, at
  every edge of the top's 3,403 tclk and 2,703 lclk registers, comes to
  about 15 mW of their 33.12 mW.
- The macros are one row per type. Each macro has one figure in the
  report, and its two ports share the clock, enables and address nets at
  all 18 macros, but not the data and mask pins. The BIST port's share on
  ``workload`` is estimated from two releases as 94.89 mW less the 51.0 mW
  of release 1.1, whose BIST clock was tied low (integration notes,
  Power), so about 43.9 mW. It is an estimate and not a figure of the
  report. There is no such estimate for the memory test's session.
- 1.67 mW of the top is unattributed. Of this, 1.37 mW is 383 buffers on
  the offset buses that reach one tile's input pins and one fail flag of
  the memory test's compare, a tie. The other 0.30 mW is buffers, hold
  cells and inverters that reach two or three units equally.
- The activity comes from a simulation without cell delays, so glitch
  power is left out, as the reports note.
