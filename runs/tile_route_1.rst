Tile route 1: clock tree to GDS and views
=========================================

This is the first run of the tile's back end, from the placed database of
``tile_place_2`` (32,429 cells, 67.7%) through the clock tree, global and
detailed routing, fill and the hand-off views::

    make tile-final tile-views tile-image

The whole chain from the floorplan to the views took under four minutes
(the clock tree 11 s, detailed routing 10 s on eight threads). A second
run from the same netlist gave the same placement and DEF byte for byte.

Clock tree
----------

The tree hangs below the tile's clock gate (``u_clock_gate.u_cell``,
sg13g2_slgcp_1). Leaf clusters hold at most eight sinks, because the kit's
fanout limit of 8 binds clock nets too, and the builder's skew bound is
0.15 ns. The builder balanced the one free register, ``wake_q``, against
the gated branches, so it needs no hand-placed delay::

    [INFO CTS-0018]     Created 935 clock buffers.
    [INFO CTS-0016]     Fanout distribution for the current clock = 1:1, 2:1, 3:22, 4:65, 5:325, 6:309, 7:58, 8:11..
    [INFO CTS-0901]  Latency 1221.0 - 1280.2 ps, skew 59.2 ps, largest slew at a register 77.9 ps, wire 66589 um

The table gives the latency from the ``tclk`` pin to the register clock
pins, with the 5% derates, after timing repair and after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - slow, tree
     - fast, tree
     - slow, routed
     - fast, routed
   * - latency, earliest to latest (ns)
     - 1.155 to 1.345
     - 0.516 to 0.652
     - 1.068 to 1.247
     - 0.443 to 0.524
   * - mean arrival (ns)
     - 1.246
     - 0.581
     - 1.153
     - 0.483
   * - skew (ns)
     - 0.190
     - 0.136
     - 0.180
     - 0.081

The estimate in the specification was 1.3 ns for the gate and the tile's
tree at the slow corner. The measured 1.25 ns leaves the top about
3.85 ns of the 5.1 ns cap for the port buffer and the trunk. The clock
gate itself is clocked about 1 ns before the registers, which takes that
much from its enable paths. The worst of them starts at the ``rst_n`` port,
whose budget counts from the registers' mean arrival, and meets the gate
with +1.2 ns after routing.

After the tree the SDC is read again with ``clock_tree_built`` set, so the
port budgets count from the mean arrival, and setup and hold are repaired
at the slow and fast corners together with a hold margin of 0.03 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - utilization
     - worst setup (ns)
     - worst hold (ns)
   * - placement
     - 32,429
     - 528,763
     - 67.7%
     - +0.274
     - +0.223 (ideal clock)
   * - clock tree and repair
     - 33,371
     - 540,786
     - 69.2%
     - +0.575
     - +0.087
   * - global route and repair
     - 33,753
     - 542,324
     - 69.4%
     - +0.249
     - +0.083
   * - final, extracted
     - 33,753
     - 542,324
     - 69.4%
     - +0.391
     - +0.113

Slack is the worst over both corners, with estimated wires up to the
global route and extracted ones at the end (capacitance 12% up at slow
and 12% down at fast, as sign-off takes it). TNS is zero at every stage.

- Hold repair found no violation after the tree or after the global
  route, so the tile has no hold buffer (0% of the cell area).
- The global route (Metal2 0.4, Metal3 and Metal4 0.2, see ``tile_grt_1``)
  had no overflow. Repair on the global routes added 382 buffers for slew
  and capacitance, and the diode pass found no antenna violation.
- Detailed routing on Metal1 to Metal4 closed with no violation in four
  iterations, and ``check_antennas`` is clean. The router counts one ring
  of wire, which is not a violation.
- Fill is plain fill cells only (32,742 of them), with no decap cells.

The worst paths after routing at the slow corner are the reset tree into
the queues' recovery checks and the adders into the queues::

    0.391  rst_n -> g_channel[1].u_queue.entry_valid[10]/RESET_B  (recovery, 14 buffers)
    0.398  g_adder[0].u_adder.wait_release[9] -> g_channel[0].u_counters.overflow_pending[1]/D
    0.414  g_adder[3].u_adder.sum_release[3] -> g_channel[7].u_queue.entry_fine[0][0]/D

Views
-----

``views.tcl`` wrote the abstract and a Liberty view for each corner, each
corner in a session of its own and from a copy of the SDC without its
``set_driving_cell`` line. The clock to ``edge_valid[0]`` at the lightest
load is 2.04 ns slow, 1.25 ns typical and 0.80 ns fast, so the fast view
does not carry the slow clock to output.

Sign-off
--------

The full sign-off run on these files is recorded in ``tile_signoff_1``.

Not checked here
----------------

- The flat check from the ``tclk`` port through the tree to the edge pins
  (planned in the specification).
- Equivalence by the team's own check after the repairs, which rebuilt 131
  cones of logic. The sign-off equivalence and RTL checks passed.
