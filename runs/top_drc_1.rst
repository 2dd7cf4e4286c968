Top DRC 1: NWell spacing at the back-to-back macro joints
=========================================================

The first full sign-off run of the top (``top_signoff_1``) failed DRC on
rule NW.b1 (at least 1.8 um of PWell between NWell regions of different
nets) with 5,126 markers. The run record placed them near the top of the
strip, from the first three locations. The full marker list shows
otherwise: they run the whole height of the macro row (y from 1,612 to
2,396 um) at seven x positions (about 338, 635, 933, 1,231, 1,717, 2,014 and
2,312 um), which are the seven joints where two table macros stand back to
back, the period stack against slot 7 among them. Rows, taps, fill and the
power grid carry none.

Cause
-----

The bit-cell array's NWell runs out to a macro's back edge, and the macros
of a joint stood 0.28 um apart. Sign-off reads the kit's SRAMs as black
boxes, so each macro's NWell counts as a net of its own, and the joint is a
PWell strip of 0.28 um between them. The kit's deck, run on the whole die
with its NWell rules alone, flagged the same seven joints as NW.b (1,788
markers) and nothing else.

Fix
---

Every back-to-back joint is at least ``macro_back_gap`` (2.0 um) wide, which
comes to 2.20 um once each macro's pin edge is put on the Metal2 track
grid. The macro row's width counts the seven gaps, so the end gaps and
channels keep their sizes and the die grows by 13.92 um to 2663.52 um. The
floorplan check of the top holds every gap between neighbouring table
macros to the setting and the setting to the rule (item
``macro_back_gaps``). On the old layout that item fails with "narrowest
0.28 um, 7 under 2.00".

A gap of 1.92 um (four Metal2 tracks) was tried first and dropped, because
the period channel came out 69.38 um wide, outside the check's 0.5 um of
70 um, and the routed top then missed setup by 0.075 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off DRC, NW.b1 markers
     - 5,126
     - 0
   * - sign-off DRC, other rules
     - 0
     - 0
   * - kit deck, NWell rules, whole die
     - 1,788 (NW.b)
     - 0
   * - die
     - 2649.60 x 2449.44 um
     - 2663.52 x 2449.44 um
   * - placed cells on the rows (floorplan check)
     - 59.2%
     - 59.1%
   * - router violations
     - 0
     - 0

The "after" DRC figures come from ``signoff run signoff/tg_top.toml --only
drc`` on a top built with the fix from the flow of commit b61a190, and from
the kit's NWell rules on the current flow. The full sign-off run on the
committed flow is ``top_signoff_2``.

Not checked here
----------------

- The power grid leaves four TopMetal1 straps on a macro edge after the
  shift, and the warnings about missing Metal5 to TopMetal1 vias rose from
  132 to 258. The grid check still finds both nets connected.
- Raw markers inside the kit's macros and the tile, which sign-off does not
  count: M1.b at the joint of the two stacked period macros (101, before
  and after) and NW.b1 inside the arrays of neighbouring macros.
