Top straps 1: supply straps out to the block's edges, a TopMetal2-only change
=============================================================================

In release 1.0 the top's TopMetal2 supply straps ran from x = 35.52 to
2628.00 um, the extent of the core, and the abstract blocked TopMetal2 over
the whole outline (``write_abstract_lef -bloat_occupied_layers``). A chip
grid that brings TopMetal2 straps in from the west or east edge was
therefore stopped by an obstruction 35.52 um before every supply pin.

Fix
---

- ``flow/tg_top/pdn.tcl``: the core grid's TopMetal2 stripes take
  ``-extend_to_boundary``. The grid also adds one VDD strap at
  y = 12.90 to 15.10 um, at the bottom of the core, which the option does
  not extend (it disappears when the Metal1 rails are left out of the grid,
  which is how it was traced). After ``pdngen`` the script finds every
  TopMetal2 strap of VDD and VSS that stops short of a die edge and adds the
  missing pieces, wire and pin. It found that one strap.
- ``flow/tg_top/views.tcl``: after the abstract is written, its TopMetal2
  entry in OBS is replaced by the TopMetal2 shapes of the layout that lie in
  no pin. The layout holds none (signal routing stops at Metal5, and no
  macro has a TopMetal2 shape, which the script checks), so the entry is
  dropped. Metal1 to TopMetal1 stay blocked over the whole outline.

Checks
------

``make check-strap-access`` reads the delivered LEF and, for every supply
pin shape on TopMetal2, draws a wire of the strap's height from the west
edge and from the east edge until it overlaps the pin by that height. The
wire must cross no obstruction and no other pin on TopMetal2. Anything in
the LEF it cannot read, a supply pin without a TopMetal2 strap, or a pin
shape that lies on no strap, fails it.

.. list-table::
   :header-rows: 1

   * - abstract
     - result
   * - release 1.0 (rebuilt from c72d59e, ``make check-strap-access-1-0``)
     - ``FAIL  strap access: 126 of 126 edge entries are blocked on
       TopMetal2``, as it must
   * - release 1.0.1 with the blanket obstruction put back
       (``make check-strap-access-case``, in CI)
     - fails with the same line, as it must
   * - release 1.0.1
     - ``PASS  strap access: all 63 supply straps of tg_top on TopMetal2
       reachable from both edges (2663.52 x 2358.72 um)``

The change is shown to be on TopMetal2 alone by the sign-off command's
frozen check, in a configuration of its own (``signoff/tg_top_frozen.toml``)
that includes the top's configuration and so the same locked limits. Its
start is release 1.0's routed top. ``make release-1-0-layout`` rebuilds it:
``git archive`` of commit c72d59e into ``build/release_1_0``, then
``make top-final top-views`` there with the default four threads. The
rebuilt netlists of both levels, the abstract and the slow SPEF must match
the checksums of release 1.0's MANIFEST, and did (the GDS is not compared,
because its header holds the date). The rebuild took 5 min 46 s.

``make check-frozen`` on the new routed top (4 threads, 71 s)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       19 of 19 items passed, 64 s
            pass ports: 0 changes
            pass netlist: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/Metal1: 0 changes
            ...
            pass layer/TopVia2: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

Pin shapes are not kept, because the supply pins grow with their straps.
Our first configuration listed TopMetal2 under ``layers``, read as the
layers that may change, and failed with ``layer/TopMetal2: 2 changes: VDD
(wire 2200 new at 0 14), VSS (wire 2200 new at 0 21.16)``. The key lists
the layers that must stay as they were, so it now names every layer from
Metal1 to TopVia2.

The whole top flow ran again from its floorplan after the change (the power
grid is part of the floorplan stage), and every stage below TopMetal2 came
out as before, which the frozen check confirms: the same placement, clock
tree and wires. The ECO stage made the same two buffers and four resized
cells as in release 1.0.

Not checked here
----------------

- The strap check reads our own LEF. No chip-level grid was built against
  it.
- Sign-off of the whole top on the new layout is in run ``release_1_0_1``.
