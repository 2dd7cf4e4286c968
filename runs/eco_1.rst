ECO 1: the ECO stage on the routed tile and top
===============================================

Both levels now have a stage ``5_3_eco`` between detailed routing and the
final stage. It reads ``5_2_detailed_route.odb``, extracts it as the final
stage does and times it at the slow and fast corners in three modes: the
flow's own constraints (functional SDC with ``test_mode`` and ``scan_en``
free), on which repair works, and the sign-off modes ``func`` and ``shift``.
Only a negative slack or a broken slew, capacitance or fanout limit starts a
repair. The changed cells are legalized with every other cell locked, only
the changed nets lose their wires, and an incremental global route and a
detailed route put them back. Without a change the routed database is copied
on byte for byte. The final stage reads ``5_3_eco`` in place of
``5_2_detailed_route``.

Each run writes ``reports/5_3_eco.txt`` in its build folder, with the misses,
the worst setup and hold of every mode and corner before and after, the
limit counts, every cell added, resized, moved or removed, every net routed
again and every net whose wire the router moved to make way.

Runs
----

We ran the stage on the signed-off layouts of commit 0926545 (the top's
strip of 320 um), in a copy of their build folder, on four threads:

.. code-block:: sh

   make BUILD=build-eco NUM_CORES=4 ROUTE_CORES=4 TOP_ROUTE_CORES=4 \
        tile-final tile-views top-final

A new file in ``flow/lib`` changes the stamp of every stage, because the
Makefile hashes ``flow/lib/*.tcl`` into all of them, and the build folder's
stamps name it by another path. Both levels were therefore built again from
the floorplan, in 2 min 39 s to 3 min 8 s on four threads. The routed
databases came out byte for byte as in the signed-off build, at four threads
as at eight. A second ``make`` with nothing changed ran no stage (1.4 s),
and a touch of the ECO scripts alone ran none either. A first version of the
stage ran again at every ``make``, because the copied database kept the
time of its source and so stood older than the stage's stamp. The copy now
gets the present time.

Current layouts
---------------

Nothing misses at either level, so the stage changed nothing. Slack is in
ns, on our extraction of the routed database, and the flow's constraints and
the func mode give the same figures.

=====  ======  =====  =====
level  corner  setup  hold
=====  ======  =====  =====
tile   slow    0.196  0.232
tile   fast    0.695  0.107
top    slow    0.491  0.123
top    fast    3.144  0.041
=====  ======  =====  =====

In shift mode setup is 22.810 and 23.420 ns (tile) and 2.743 and 5.153 ns
(top), hold 0.232 and 0.107 ns (tile) and 0.285 and 0.057 ns (top). No limit
is broken. From the tile's report::

   misses before: none
   misses after:  none
   ...
   cells added: 0
   nets rerouted: 0
   run time: 7 s

``5_3_eco.odb`` and ``.def`` equal ``5_2_detailed_route``, and the final
database, final DEF, netlist, SPEF of each corner and the tile's timing views
and abstract equal those of the signed-off build. The GDS was streamed again
only because its stamp names the new build folder, and differs only in the
date in its header.

Mechanics test on scratch copies
--------------------------------

Neither level has a real miss, so we damaged copies of the routed databases
to give the stage something to close. These are mechanics tests only; the
scratch scripts that damaged them are not in the repository.

- Tile: five cells of a 24-cell register path were downsized to their ``_1``
  size, and a ``sg13g2_dlygate4sd3_1`` was put on the clock leaf of the
  register that ends the worst hold path (``clknet_leaf_438__00046_``). The
  touched nets were routed again with the stage's own procedures.
- Top: three delay cells on the table macros' compact write nets were taken
  out, which brings back the macros' hold, and two buffers of a 12-cell path
  into the link FIFO were swapped for ``sg13g2_dlygate4sd3_1``.

=====  ==========================  ===============  ===============  ============
level  figure                      damaged          after ECO        sign-off
=====  ==========================  ===============  ===============  ============
tile   setup, slow (flow)          -0.144           0.038
tile   hold, slow / fast (flow)    -0.407 / -0.151  0.166 / 0.041
tile   sign-off setup / hold       -0.086 / -0.409  0.080 / 0.041    FAIL to PASS
top    setup, slow (flow)          -0.546           0.052
top    hold, slow / fast (flow)    -0.325 / -0.157  0.123 / 0.041
top    sign-off setup / hold       -0.541 / -0.319  0.059 / 0.049    FAIL to PASS
=====  ==========================  ===============  ===============  ============

The sign-off rows are ``signoff run signoff/NAME.toml --only
slack,electrical`` on the final DEF of each copy, from a scratch root whose
``build`` holds it. Before the ECO it said, for the tile::

   fail setup/func/slow_1p08V_125C: -0.085544 ns (at least 0), g_channel[2].u_queue.entry_type[9][0]$_DFFE_PP_/Q
        to g_channel[2].u_counters.overflow_pending[1]$_DFF_PN0_/D
   fail hold/shift/slow_1p08V_125C: -0.4089 ns (at least 0), scan_in[3] to g_channel[2].u_queue.entry_fine[11][2]$_DFFE_PP_/SCD

and for the top::

   fail setup/func/slow_1p08V_125C: -0.54143 ns (at least 0), g_group[2].u_slice.u_fifo.read_pointer[3]$_DFFE_PN0P_/Q
        to g_group[2].u_slice.u_fifo.head_word[9]$_DFFE_PP_/D
   fail hold/func/fast_1p32V_m40C: -0.147 ns (at least 0), g_group[1].u_slice.g_bank[0].u_bank.lanes[2]$_DFF_P_/Q
        to g_group[1].u_slice.g_bank[0].u_bank.u_sram.u_macro/A_BM[47]

After it, both levels passed both checks. The tile's ECO added two hold
cells and resized four cells, routed 16 nets again and moved one
neighbour's wire, in 20 to 27 s. The top's added three delay cells on the
compact write nets and resized one cell, routed 8 nets again and moved two
neighbours' wires, in 30 to 41 s. No edge-output net of the top was touched
or moved, and the detailed route and antenna checks were clean. Repeated
runs gave the same database byte for byte.

Run times
---------

All on four threads. The ECO's own figure is the run time in its report.

=========================================  =============  =============
run                                        tile           top
=========================================  =============  =============
ECO stage, nothing to change               7 to 12 s      14 to 26 s
ECO stage, mechanics test                  20 to 27 s     30 to 41 s
whole level from the floorplan, by make    1 min 17 s     2 min 51 s
=========================================  =============  =============

The tile's whole-level figure includes its three timing views, and the
top's includes its GDS.

Hold margin
-----------

At a hold margin of zero or more the router's hold repair also pads every
end that meets hold narrowly. A first top run at 0.02 ns added 72 cells,
69 of them such padding, and at 0.02 ns the tile's run added eight cells
where two close the miss. The stage therefore repairs hold with a margin of
-0.001 ns, and at the top runs that repair only if a miss is left after the
delay cells on the compact write nets. Setup is repaired to 0.02 ns.

Guards
------

On a copy of the routed top, a wire of an edge-output net that differs
between two snapshots stops the stage ("the router moved the wire of
net72845, which must stay as routed"), and a list of nets to route again
that holds a dont_touch net stops it before any wire is removed ("repair
touched net72845, which is dont_touch").

Not checked
-----------

- ``make signoff`` and ``scripts/ci.sh`` were not run in full. The final
  views of both levels equal the signed-off ones, so their sign-off is
  unchanged.
- No real layout with a miss was at hand: the layouts of the 232 um strip
  (run ``top_strip_2``) met every figure before the stage too.
- ``repair_design`` was not exercised, since no copy broke a limit.
- The top's sign-off cross-check times the tiles by their Liberty views, as
  sign-off itself notes.
