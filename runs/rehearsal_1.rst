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

Each rehearsal then had a full sign-off run of its configuration
(``signoff run signoff/tg_tile_rehearsal.toml --record`` and the same for
the top, four jobs, beside other runs), which also recorded its figures in
runs/signoff.csv:

::

    SIGNOFF PASS tg_tile_rehearsal: 30 passed; not applicable: macros, rebuilt, levels, record

The tile's rehearsal keeps the candidate's figures: setup +0.246 ns, hold
+0.094 ns, 21.98 mW, 490,877 um2 of cells, DRC, LVS and antennas clean,
the bench, coverage and mutants as the candidate's.

The top's full run passed 31 checks, the bench on the patched RTL and the
model's word ``0x0104_0001`` among them, with setup +0.265 ns, hold
+0.039 ns and 194.98 mW, as the candidate's, and failed one::

    SIGNOFF FAIL tg_top_rehearsal (not signed off): 31 passed; failed: faults; not applicable: rebuilt, record
    fail spare_resized: no item of frozen:base_layers went from pass to fail

The configuration's planted fault resized ``spare_0_buf``, a cell of an
earlier cluster that the kept clusters no longer hold, so it changed
nothing. It now resizes ``spare_0_nand``, and the faults check passed in a
run of its own (``--only faults``: 1 of 1, the resized NAND caught by
``base_layers``). The top's full run, repeated with the corrected fault,
passed every check::

    SIGNOFF PASS tg_top_rehearsal: 33 passed; not applicable: rebuilt
