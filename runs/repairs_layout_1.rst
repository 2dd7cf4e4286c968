Repairs layout 1: the reset repairs laid out
==========================================

The reset repairs change the top alone (specification, Release 1.5: reset
repairs): the status read's request synchronizer and acknowledge, a
read-side reset register in each slice, and the reset pins' gates at
``link_ready`` and ``status_ack``. The runs below laid them out, on four
threads (eight for detailed routing), with the tile's views of release
1.4.1.

Attempts
--------

1. Tile anew. The tile's RTL is release 1.4.1's, sticky overflow register
   included, so a new base-layer release could lay it out from its RTL.
   The repair on the global routes stopped at once::

       [INFO RSZ-0038] Inserted 672 buffers in 668 nets.
       [INFO RSZ-0094] Found 522 endpoints with setup violations.
       [ERROR RSZ-0025] max utilization reached: cells fill 69.0 % of the core, -max_utilization is 68.8.

   Release 1.4's tile, rebuilt by the same flow from its commit, came out
   of the tree stage at 67.8% and this one at 68.2% (synthesis gave 7
   cells more, the tree stage 213), so the same buffering took this one
   over the cap that holds the tile in its band. No repair touches the
   tile, so the tile stays release 1.4.1's: release 1.4's routed tile with
   the metal-only change, frozen against it in sign-off.
2. Top, read-side reset from one register of the top. The final stage
   stopped: ``a tie cell of metal revision bit 3 stands 23.5 um from its
   buffer``. The tree stage's repair had moved the tie from 3.8 um to
   23.5 um. The revision cells are now FIRM from the spare stage on.
3. Top, the same RTL. Routed and timed (sign-off timing checks passed,
   setup +0.198 ns, hold +0.054 ns), but ``make check-targets`` failed::

       FAIL utilization_tg_top: 63.8% (660803 um2 of cells on 1035197 um2 of core less 22 blocks and halos), 62% within a point

   The tree stage's setup repair had started from 357 failing ends, the
   worst -1.996 ns at ``g_group[3].u_slice.u_fifo.u_write_sync`` reset
   pins: one register drove the read sides of all four FIFOs across the
   strip within a clock. The register moved into each slice.
4. Top, a read-side reset register in each slice. The tree stage's repair
   found no failing end, but its area recovery took back its buffer
   removal (row ``2bx``), which in release 1.4's run removed 1,246
   buffers, and the top's own cells came to 644,680 um2 after the tree
   (636,482 in release 1.4's run) and 660,839 um2 on the global routes.
   A recovery on the global routes changed nothing, and the run was
   stopped in detailed routing.
5. Tree stage alone, from the same spare stage, six ways:

   .. list-table::
      :header-rows: 1

      * - recovery after the setup repair
        - own cells after the tree (um2)
        - setup (ns)
      * - ``-recover_power 50`` (as before)
        - 644,680
        - +0.249
      * - the same twice
        - 643,568
        -
      * - ``-recover_power 100``
        - 644,680
        -
      * - ``-recover_power 25``
        - 644,680
        - +0.249
      * - ``-recover_power 50 -skip_size_down``
        - 635,577
        - +0.200
      * - ``-skip_size_down`` first, then ``-recover_power 50``
        - 635,085
        - +0.460

   The sizing step spends the slack that the buffer removal needs. Without
   sizing down, the first call removes the buffers, and the second then
   sizes down. The flow takes the last way.
6. Top, the kept run. 635,085 um2 after the tree, 648,247 um2 and setup
   +0.450 ns on the global routes with no overflow, and at the final
   stage:

   .. list-table::
      :header-rows: 1

      * - figure
        - release 1.4 (``spares_layout_1``)
        - this run
      * - top's own cells
        - 651,088 um2, 62.9%
        - 648,341 um2, 62.6%
      * - hold cells
        - top 1.47%, block 0.52%
        - top 1.47%, block 0.52%
      * - flat setup, slow, functional
        - +0.201 ns
        - +0.133 ns
      * - flat hold, fast, functional
        - +0.036 ns
        - +0.049 ns
      * - flat setup and hold, shift and capture
        - +1.277 ns, +0.060 ns
        - +1.892 ns, +0.068 ns
      * - latest edge pin, slow and fast
        - 3.595 ns, 1.478 ns
        - 3.617 ns, 1.482 ns
      * - tclk insertion and skew, slow
        - 2.740 ns, 0.510 ns
        - 2.761 ns, 0.503 ns
      * - tclk insertion and skew, fast
        - 1.171 ns, 0.221 ns
        - 1.175 ns, 0.218 ns

   The reset pins' path to ``link_ready`` has 1.735 ns of slack against
   its 13.333 ns bound with the 6.0 ns output budget. The pin order is
   release 1.4's (the same checksum); the top's abstract is new.

Sign-off
--------

``signoff run signoff/tg_tile.toml`` on the tile (release 1.4.1's, rebuilt)
and ``signoff run signoff/tg_top.toml --record`` on the kept top, one after
the other, both outside the release bars::

    SIGNOFF PASS tg_tile: 31 passed; not applicable: macros, rebuilt, levels
    PASS  frozen       11 of 11 items passed, 235 s
    SIGNOFF PASS tg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  crossings    15 of 15 items passed, 280 s
    PASS  slack        66 of 66 items passed, 932 s
    PASS  mutants      2 of 2 items passed, 2930 s
    PASS  drc          3 of 3 items passed, 3148 s

The tile's figures are release 1.4.1's (setup +0.248 ns, hold +0.093 ns,
21.977 mW). The top: setup +0.122 ns, hold +0.053 ns, 194.67 mW for the
block (goal at most 200), release 1.4's die, IR drop 0.17% on VDD and 0.20%
on VSS, all 862 DRC rules clean. The crossing check takes the reset pins'
gates at ``link_ready`` and ``status_ack`` under the reset pins' existing
entry. The top's mutants: 29 of 30 and 19 of 20 with the probe bench, 26
and 17 with the design's bench alone; the new control survivor holds
``write_stop`` inactive, which the port's gate hides for every reset but
one of the minimum length. The top's figures are in ``runs/signoff.csv``.
The same commit's CI run passed, 42 of 42, in 1,879 s.

Not run here
------------

The memory test's power and IR drop, the gate simulation on the hand-off
set and the rebuild of release 1.0 run in the release run.
