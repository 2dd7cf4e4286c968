Tile sign-off 1: first full run on the routed tile
==================================================

We ran the whole sign-off on the files of ``tile_route_1``
(``build/tg_tile/synth/tg_tile.v``, ``build/tg_tile/final/tg_tile.def`` and
``tg_tile.gds``)::

    signoff run signoff/tg_tile.toml --out build/signoff/tg_tile -j 8

It took 17 minutes, most of it in the DRC deck (862 rules, main and extra)
and LVS. The verdict was SIGNOFF FAIL with 20 checks passed. Every check of
the layout, the timing and the decks passed. Every failure comes from the
testbench, which did not build, and from the missing row of figures.

Passed
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.397 ns (recovery from ``rst_n``), register setup +0.465 ns,
       hold +0.109 ns at the fast corner, shift mode +22.8 ns
   * - clocks
     - mean arrival 1.174 ns slow, 0.753 ns typical, 0.509 ns fast; port
       registers within 0.036 ns of the mean (limit 0.3); clock slew 51 ps
       at typical (limit 150)
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - all items
   * - routing, antenna
     - no violation, open or short on 34,096 nets; nothing above Metal4
   * - drc, lvs
     - no marker; 66,495 instances, 34,104 nets and 756 ports compared
   * - equiv, rtl
     - 4,302 registers and 399 outputs proved against the synthesized
       netlist and the RTL
   * - placement, grid, size, structure, crossings
     - all items (28,385 logic cells, 69.4% utilization)

Failed
------

From the run's report::

    ERROR bench    the bench does not build: %Error-MODMISSING: rtl/tg_sram_256x64.sv:20:3:
                   Cannot find file containing module: 'RM_IHPSG13_1P_256x64_c2_bm_bist'
    FAIL  design   fail bench/parameters: 4 overrides of the design's parameters:
                   rtl/tg_top.sv:241 tg_tile #, rtl/tg_top.sv:274 tg_tile #, ...
    ERROR mutants  the bench does not build: %Error-PINNOTFOUND: rtl/tg_top.sv:242:6:
                   Parameter not found: 'CHANNELS'
    ERROR record   runs/signoff.csv has no row for tg_tile: run once with --record, and commit it

The tile is tested where it stands, by the top's testbench, so its bench
builds the whole top with its SRAM wrappers. The tile's configuration
lists no ``[[macro]]`` for the two SRAMs, so the bench cannot find their
models. Coverage, mutants, gatesim, power and ir all stop at the same build.
The top instantiated ``tg_tile`` with a ``CHANNELS`` override, which a
hardened block may not take, and the netlist of the tile has no such
parameter.

The top's RTL has since dropped the override. We then ran the function
checks again on a scratch copy of the configuration with the two
``[[macro]]`` entries added. ``design`` passed (14 of 14), and the bench
got as far as compiling Verilator's C++::

    Vbench___024root__0_long0.cpp:7:6: error: declaration of
    'void Vbench___024root::__VnoInFunc_tg_tb__DOT__table_offset_TOP(...)'
    outside of class is not definition [-fpermissive]

``table_offset`` in ``tb/tg_tb.sv`` called itself for two of its patterns,
and Verilator does not compile that recursion. Bench, coverage, mutants,
gatesim, power and ir failed again on it.

The testbench was then changed to compute those patterns without the
recursion, and a third run of the same checks on the same scratch
configuration built the bench. Its results, on the same layout:

.. list-table::
   :header-rows: 1

   * - item
     - this run
     - scratch run 1 (macros listed, RTL without override)
     - scratch run 2 (and the bench without recursion)
   * - design
     - fail, 4 parameter overrides
     - pass
     - pass
   * - bench
     - no build (SRAM models)
     - no build (recursive function in the bench)
     - pass, 4 of 4 (vector interval 2, 4 edges a clock, latency 10)
   * - coverage
     - no build
     - no build
     - lines 92.5%, branches 86.5% (at least 90)
   * - mutants
     - no build (``CHANNELS``)
     - no build
     - 22 of 30 caught, 73.3% (at least 85); control 15 of 20, 75%
   * - gatesim
     - no build
     - no build
     - workload fails from random starts: ``tg_offset_bank.sv:85`` in
       group 2 on the synthesized netlist (seed 3), ``tg_period_prefetch.sv:135``
       on the final one (seeds 2 and 3)
   * - power
     - no workload
     - no workload
     - pass, 34.2 mW at typical (clock 6.7 mW, sequential 22.3 mW)
   * - ir
     - no workload
     - no workload
     - pass, 0.092% on VSS and 0.085% on VDD (at most 1.5%)
   * - record
     - no row in ``runs/signoff.csv``
     - not run
     - not run

The gatesim failures are assertions of the top's RTL on two outputs of
tile 2 (``rd_valid`` high again one clock after a read, ``pf_taken`` with
an empty queue), early in the workload, and only from random starts. The
tile's netlists were proved equal to its RTL in the full run, so the same
random start is likely to fail on the RTL too. The coverage and mutant
misses lie in the counters, the mode registers, group control and the
event queue (``tg_channel_counters.sv:39``, ``tg_group_control.sv:115``
and others in the scratch run's ``coverage/uncovered.txt`` and
``mutants/mutants.csv``).

The tile's power is over twice the 15 mW that the specification estimates
for it, with a fifth of it in the clock network.

Not checked
-----------

- The scratch runs were not whole runs, and none of them changed the
  layout. Their configuration is not committed.
- Metal density (the deck's note: density was not checked).
