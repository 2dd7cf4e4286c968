Scan balance 1: tile chains run on through the top's tclk flops
===============================================================

The top's three tclk chains held 1,367 to 1,368 flops, against 717 in each
tile chain and 540 in each lclk chain, so the longest chain set the shift
time at about 55 us a pattern at 25 MHz. Every tile flop is on tclk, and the
top's RTL wires each tile ``scan_out`` pin straight to the top's port of the
same number, so a tile chain can run on through top tclk flops before it
reaches its port without a lockup latch.

Change
------

- The top's stitching after the first global placement finds each tile
  chain from its port net and reads the chain's length from the tile's own
  chain report (``3_1_scan_chains.tsv``), which the top's stage now depends
  on.
- Every tclk chain is held to an even share of the block's tclk flops. Each
  tile chain gets a segment of the top's tclk flops that makes up the rest,
  taken from the strip above its tile, lowest first, and walked west to
  east. The tile pin gets a net of its own, and the port is driven from the
  segment's last flop.
- The top's floorplan and scan check counts a chain through a tile with the
  tile report's length, checks that each of the 24 tile chains is taken up
  by exactly one chain of the top (``scan_tile_chains``), and holds the
  longest chain of each clock to that clock's even share
  (``scan_chain_balance``). ``scan_chain_length`` still compares against the
  plan's 600 flops.
- The scan shift simulation of the top counts a chain's length over the
  tile and the top, and shifts chains 0 to 23 through the tile netlists.

The tile's flow is unchanged: its ``3_1_global_place.def`` and chain report
were byte-identical before and after.

Results
-------

Both levels from synthesis to GDS on the RTL of commit d6e633f with the
flow of commit 5a10eae::

    make top-final
    make top-check check-scan-top check-scan-tile check-equiv-top check-cases-top
    make check-flat-timing check-targets

.. list-table::
   :header-rows: 1

   * - figure
     - before (``targets_2``)
     - after
   * - tile chains, 0 to 23
     - 718 to 719
     - 791
   * - top lclk chains, 24 to 28
     - 540 to 541
     - 540 to 541
   * - top tclk chains, 29 to 31
     - 1,367 to 1,368
     - 786 to 787
   * - shift time a pattern at 25 MHz
     - 54.7 us
     - 31.6 us
   * - routed top, setup and hold
     - +0.487, +0.054 ns
     - +0.472, +0.060 ns
   * - flat setup, func and shift (slow)
     - +0.348, +0.981 ns
     - +0.348, +0.337 ns
   * - flat hold, func and shift (fast)
     - +0.054, +0.071 ns
     - +0.060, +0.077 ns
   * - hold cells, top
     - 1.10%
     - 1.01%
   * - latest edge pin, slow
     - 3.508 ns
     - 3.521 ns
   * - router violations
     - 0
     - 0

The scan shift simulation passes on all 32 chains, and so do the tile's
shift simulation and the equivalence of the top's synthesized and routed
netlists. Of the check's items only ``scan_chain_length`` fails, at 791
against 600, and it stays on the open list.

Bad inputs
----------

- A netlist whose chain 3 skips the first flop behind ``u_tile0/scan_out[3]``
  fails the shift simulation (``make check-cases-top``, in CI).
- Copies of the placed database with one link cut, with a synchronizer's
  first stage moved to the end of chain 29, and without the tile's chain
  report made the floorplan check fail on ``scan_out``, ``scan_coverage``,
  ``scan_chain_ends``, ``scan_tile_report`` and ``scan_tile_chains``. Those
  copies were made by a script outside the repository.

Weak points
-----------

- The shift-mode path from ``tclk_any_reset_q_n`` into the lclk FIFO
  pointers passes through the test-mode reset bypass, and the flow repairs
  it only as far as the functional constraints reach, since ``test_mode``
  stays at 0 in the flow. A trial with the tile chains on another layout
  left it at -0.415 ns, and a trial strip of 264.6 um at -0.528 ns
  (``top_strip_1``). Here it passes with +0.337 ns, and only the flat check
  and sign-off see it.
- The segments add about 58 mm of scan wire by a Manhattan estimate, about
  17.6 mm of it on the way back down to ``scan_out`` ports level with the
  tile pins.
