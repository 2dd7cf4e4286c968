Metal 1.4.1: the sticky overflow bit by a metal-only change
==========================================================

Release 1.4's layout was rebuilt from its commit 0c253fa in
``build/base_1_4`` (``make base-1-4``, 5 min 25 s on four threads, eight
for detailed routing). Its netlists, parasitics, abstract and slow and fast
views matched the checksums of release 1.4's MANIFEST, 13 of 13. Each
level's metal-only stage then applied its change list to release 1.4's
routed database (``make tile-final tile-views top-final top-views``, 47 s
for both levels with views and GDS), and the sign-off command judged the
results with its layout, logic and timing checks (runs ``trial_tile``,
``trial_tile2`` and ``trial_top`` below, each with ``--only`` on every
check but the bench's, the gate simulation, the goals, the faults and the
record).

Change lists
------------

``eco/overflow_tile.txt`` moves 69 pins: 66 spare inputs off their tie
cells, the spare flop's data and reset, and the D pin of
``u_status.status_word[13]``. It builds the OR of the 24
``overflow_pending`` bits in clusters 7, 12, 8, 13 and 14, the next state
in cluster 14, the register in cluster 4 and the status bit's mux in
cluster 14 (specification, Spare cells and revision, Release 1.4.1, with
each spare cell's distance to the nets it joins). ``eco/overflow_top.txt``
moves five pins: revision bit 0's buffer input to its tie-high cell, and
four inputs of the snapshot's bit 13 gates to the group word selects, 3 to
38 um away.

Attempts
--------

1. Tile, cluster 14's flop on the gated clock. The spare stage had put
   cluster 14's flop on a leaf of channel 7's counter gate, so the change
   moved its clock pin to ``clknet_leaf_57__00014_``, 31 um away. The stage
   routed it cleanly, but the sign-off's electrical check failed in every
   mode and corner::

       FAIL  electrical   19 of 28 items passed, 65 s
               fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_57__00014_/Y 9 (at most 8)

   206 of the 208 leaves of the gated clock drive eight registers, and the
   two with seven stand 538 and 698 um from cluster 14. Every other check
   of the run passed, frozen among them with the clock tree left out.
2. Tile, cluster 4's flop. Of the eight spare flops, only cluster 4's
   stood on a leaf of the gated clock (``clknet_leaf_94__00014_``), so the
   change takes it as it is, with its data 418 um and its output 406 to
   410 um from cluster 14. The stage now stops on any new slew,
   capacitance or fanout violation (case ``fanout`` of
   ``make metal-eco-case``). Electrical passed, 28 of 28, and the frozen
   check keeps the clock tree as well.
3. Top. All checks passed at the first attempt but ``equiv``, which
   compared the layout with release 1.4's synthesized netlist left in the
   build folder (``u_status.hold[0]`` and ``hold[13]`` differ); each
   level's final target now synthesizes the changed RTL, and ``equiv``
   passed, 6 of 6. The trial's ``lvs`` stopped on the tile, whose own
   sign-off report was release 1.4's; ``make signoff`` runs the tile
   first.

Results of the stage
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - pins moved
     - 69
     - 5
   * - cells added, removed, resized or moved
     - 0
     - 0
   * - nets routed again
     - 77: the 24 pending bits, 33 new nets, 16 tie nets, the clear
       decode, the select decode, the former bit 13 and the reset net
     - 10 (two revision tie nets, four former and four new selects)
   * - wire of those nets, before and after
     - 10.4 mm and 14.5 mm, 590 and 907 vias
     - 365 um and 414 um, 119 and 128 vias
   * - nets the router moved to make way
     - 23
     - 0
   * - layers of the changed wires
     - Metal1 to Metal4, Via1 to Via3
     - Metal1 to Metal5, Via1 to Via4
   * - router, antenna violations
     - 0, 0
     - 0, 0
   * - slew, capacitance, fanout violations
     - 0, 0, 0 before and after
     - 0, 0, 0 before and after
   * - worst slack, before and after (flow constraints)
     - setup 0.174 and 0.174 ns, hold 0.086 and 0.086 ns
     - setup 0.267 and 0.267 ns, hold 0.036 and 0.036 ns
   * - run time of the stage
     - 6 s
     - 9 s

The new paths, worst over both corners with the flow's constraints, from
the stage's report:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - setup
     - hold
   * - ``spare_14_xor_X``, next state into the register
     - +1.346 ns
     - +0.548 ns
   * - ``spare_4_flop_Q``, the register into the status mux and next state
     - +3.972 ns
     - +0.397 ns
   * - ``spare_14_mux_X``, into ``u_status.status_word[13]``
     - +2.611 ns
     - +0.380 ns
   * - ``net8248``, the reset net, with its new load
     - +1.041 ns
     - +0.903 ns
   * - the four selects of the top's bit 13 (``_03460_``, ``_03470_``,
       ``_03476_``, ``_03477_``)
     - +2.373 to +3.634 ns
     - +0.585 to +0.703 ns

Sign-off of the trial layouts
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - tile (``trial_tile2``)
     - top (``trial_top``)
   * - ``frozen`` against release 1.4's routed DEF
     - PASS, 11 of 11: ports, clock tree, placement, base layers, pins,
       pin order, outline, and Via4 to TopMetal1 unchanged
     - PASS, 11 of 11: the same, and TopVia1 to TopMetal2 unchanged
   * - ``equiv`` against the synthesized 1.4.1 RTL
     - PASS, 5 of 5
     - PASS, 6 of 6
   * - ``rtl`` against the 1.4.1 RTL
     - PASS, 5 of 5
     - PASS, 6 of 6
   * - setup and hold, slow and fast, every mode
     - +0.248 ns, +0.093 ns (release 1.4: +0.246, +0.094)
     - see release 1.4.1's record
   * - power on ``workload``
     - 21.98 mW (release 1.4: 21.98)
     - see release 1.4.1's record

The project's checks on the same build passed: both equivalence proofs,
both scan shift simulations, the four-state reset simulation, flat timing
in every mode (func setup +0.203 ns, hold +0.036 ns; shift and capture
+1.277 and +0.060 ns), the targets (edge outputs 3.595 ns slow, insertion
2.74 ns, skew 0.51 ns, hold cells 0.21, 1.47 and 0.53%), the timing views
against the layout (within 3.9 ps), the strap access, the hand-off
scripts' cases, and the abstracts and pin order against release 1.4's
checksums.
