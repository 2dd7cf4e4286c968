Rehearsal 1: metal-only changes on the release 1.4 candidate
============================================================

Each level's routed candidate (``build/tg_tile``, ``build/tg_top`` of the
run that ``spares_layout_1`` records) took a metal-only change in a build of
its own (``make rehearsal-tile rehearsal-top``, four threads), and the
sign-off command judged each result with a ``[frozen]`` section that keeps
the base layers against the candidate's routed DEF, and with equivalence
(``make rehearsal-tile-frozen rehearsal-top-frozen``, configurations
``signoff/tg_tile_rehearsal.toml`` and ``signoff/tg_top_rehearsal.toml``).
Nothing of the rehearsals is released.

The changes:

- Tile (``eco/rehearsal_tile.txt``): the two spare inverters of cluster 8
  in series on the D input of ``u_launch.odd_enable[8]``, a net with
  5.15 ns of setup slack whose driver stands 68 um from the cluster. The
  tile's RTL is unchanged, so the candidate's synthesized netlist is the
  equivalence reference.
- Top (``eco/rehearsal_top.txt``): metal revision 1, bit 0's buffer input
  moved from its tie-low cell's net to its tie-high cell's, and the two
  spare inverters of cluster 43 in series on the D input of
  ``g_group[3].u_slice.u_prefetch.held_entry[43]``, 10 um away. The RTL and
  model patch ``eco/rehearsal_top.patch`` (``METAL_REVISION`` 1, the model's
  word ``0x0104_0001``) goes to a copy, which synthesis takes as the
  equivalence reference.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - cells added, removed, resized or moved
     - 0
     - 0
   * - nets routed again
     - 4 (the driven net, the two inverters' outputs, the cluster's tie net)
     - 6 (the revision bit's two tie nets, the driven net, the two
       inverters' outputs, the cluster's tie net)
   * - nets the router moved to make way
     - 3
     - 0
   * - layers of the changed wires
     - Metal1 to Metal4, Via1 to Via3
     - Metal1 to Metal3, Via1 and Via2
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - worst slack of the level, before and after
     - setup 0.174 and 0.174 ns, hold 0.086 and 0.086 ns (flow constraints)
     - setup 0.267 and 0.267 ns, hold 0.149 and 0.149 ns
   * - run time of the stage
     - 9 s (23 s with views and GDS)
     - 18 s (with the patched synthesis about a minute)
   * - sign-off ``frozen``
     - PASS, 12 of 12: ports, logic, clock tree, placement, base layers,
       pins, pin order, outline and the unchanged Via4 to TopMetal1
     - PASS, 11 of 11: the same but logic, and the unchanged TopVia1 to
       TopMetal2
   * - sign-off ``equiv``
     - PASS, 5 of 5, against the candidate's synthesis
     - PASS, 6 of 6, against the synthesis of the patched RTL

The top leaves ``logic`` out of its frozen keep, because the revision bit's
change rewires a register's input cone (``u_status.hold[0]``): on a scratch
top that check failed there, as did equivalence against the unpatched
synthesis, which is what the patch is for. Each configuration also carries
a ``[[fault]]`` that plants a bad layout in a copy: in the tile a spare
NAND moved by one site, caught by ``base_layers`` and ``placement``::

    fail base_layers: spare_0_nand gone from 112.32 98.28, new at 112.8 98.28

``make rehearsal-tile-case`` shows the stage itself refusing a move, a
resize, a spare already in use and a pin already connected.

Not run on the rehearsals: the full sign-off (DRC, LVS, timing, the bench
on the patched RTL). The stage reroutes only the nets it names, and the
frozen check holds every other layer and cell; the full runs were left out
for the time of the release run.
