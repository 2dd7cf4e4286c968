Top area 1: the top with the 299-row tiles
==========================================

Every trial below places and routes the top (``make top-final``, four
threads) around the kept tile of ``tile_area_2`` (632.16 x 1137.78 um). The
utilization is the targets check's: routed cells over the core less the
tiles, the table macros and their keep-outs. The die width stays at
2663.52 um, which the macro row sets.

.. list-table::
   :header-rows: 1

   * - trial
     - top RTL
     - strip
     - die
     - routed cells
     - utilization
     - setup, hold (flow)
   * - a
     - release 1.0.1
     - 232 um
     - 2663.52 x 2192.40 um, 5,839,501 um2
     - 654,371 um2
     - 63.8%, fails
     - +0.110 ns, +0.051 ns
   * - b
     - no strip registers
     - 202 um
     - 2663.52 x 2162.16 um, 5,758,953 um2
     - 573,496 um2
     - 60.6%, fails
     - +0.726 ns, +0.054 ns
   * - c
     - no strip registers
     - 192 um
     -
     - stopped at global route
     -
     - -0.688 ns
   * - d
     - no strip registers
     - 196 um
     - 2663.52 x 2158.38 um, 5,748,888 um2
     - 575,288 um2
     - 61.4%
     - +0.676 ns, +0.024 ns
   * - e
     - as d, tile with its own port buffers
     - 196 um
     - 2663.52 x 2158.38 um
     - 643,622 um2
     - 68.7%, fails
     - +0.800 ns, +0.043 ns
   * - f
     - as e, area recovery after the tree
     - 196 um
     - 2663.52 x 2158.38 um
     - 571,516 um2
     - 61.0%, fails by 0.02 points
     - +0.420 ns, +0.043 ns
   * - g
     - as f
     - 188 um
     - 2663.52 x 2150.82 um, 5,728,752 um2
     - 561,277 um2
     - 61.2%
     - +0.265 ns, +0.043 ns
   * - h
     - as f
     - 184 um
     - 2663.52 x 2150.82 um
     - stopped at global route
     -
     - -0.626 ns
   * - kept
     - as f
     - 192 um
     - 2663.52 x 2154.60 um, 5,738,820 um2
     - 567,523 um2
     - 61.2%
     - +0.513 ns, +0.043 ns

Trial a is the smaller tile alone. The die met its goal of 5,850,000 um2,
but the top's own cells filled 63.8% of the core less blocks, because the
tile row lost 166 um of height while the top kept all of its cells. One row
more of strip would have given 5,849,570 um2 and two rows 5,859,632 um2, so
the strip could not grow back to 62% within the goal.

The offset words crossed the strip registers, 1,024 flops that only split
a wire. Release 1.0.1's flat timing gave the capture-to-strip wires at
least 3.4 ns of setup slack and the strip-to-tile wires at least 2.7 ns. In
trial b, without them, the capture-register-to-tile paths had +3.111 ns of
setup at the slow corner and +0.755 ns and +0.240 ns of hold at the slow
and fast corners, flat across both levels (``flat_timing.tcl`` on the
routed files of trial b). The latest arrival at a tile's ``offset_data``
pin was 2.73 ns after the tile's mean clock arrival, within the tile's
input budget of 4.766 ns. The top lost 79,000 um2 of cells, of which the
992 flops make 63,000 um2; we did not break the rest down.

Trial b also failed the floorplan check's scan balance: the top's three
tclk chains held 634 and 635 flops against a share of 641.1. The segments
behind each tile chain were rounded up to the share, so the top's own
chains took the whole shortfall. The rule now rounds each chain's length
down or up and gives the top's own chains the longer lengths first; the
kept run has 27 tclk chains of 641 or 642 flops.

Trial c, before the area recovery below, stopped on a path from group 0's FIFO head to the period macro's
address register at the die centre::

    _25739_/Y (sg13g2_o21ai_1)   load 0.203 pF  slew 3.028 ns  delay 2.393 ns
    g_period[0].u_bank.address[6]$_DFF_P_/D       slack -0.688 (VIOLATED)

The net took a detour through a crowded strip after repair had sized its
driver (5,832 global-route edges over their adjusted capacity). With the
area recovery below the same strip routes.

The strip halves above each tile held a clock tap each. Without the strip
registers one half, above tile 3's east side, had no tclk register left,
and the tree script stopped on a division by zero. A half without
registers now gets no tap.

Trials d and e differ only in the tile, whose port buffers changed a few
hundred of its cells (``tile_area_2``, trial h), yet the top grew by
68,000 um2. After the clock tree the setup repair resizes every cell and
removes buffers that placement put on long wires by their estimate, and it
keeps that only if its worst slack ends no lower than it began. In trial d
it removed 4,044 buffers and ended at +0.855 ns against +0.856 ns; in trial
e it ended at +0.617 ns against +0.773 ns and took everything back::

    [INFO RSZ-9930] The repair is taken back (WNS 0.617, TNS 0.0,
    area -12.8%): timed in full, it ended worse than it began.

A setup margin of 0.3 ns on that repair changed nothing. Area recovery on
half of the paths with slack after it (``repair_timing -recover_power
50``) removed 3,190 buffers and sized 11,978 cells down in trial f, and it
does the same in every run, so the flow now has it. It takes setup slack:
the top ends at +0.513 ns at a strip of 192 um, against +0.800 ns without
it. Trial g gives 188 um the same utilization and half the slack, and
trial h at 184 um missed setup on a reset recovery path at global route,
so the kept strip is 192 um (two strips within a row give the same die,
since the die rounds to rows).

Not run here: sign-off of the top (the release run does it).
