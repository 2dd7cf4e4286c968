Tile placement 2: outline at 68% of the measured area
=====================================================

This run sets the tile's outline from the cell area measured at placement
in ``tile_place_1``. With the width held at 632.16 um (1,301 sites and two
8-site margins), 68% of 529,963 um2 needs 1,248 um of core height, so the
core has 331 rows and the die is 632.16 x 1258.74 um (0.796 mm2, core
624.48 x 1251.18 um).

The RTL was still being revised during these runs. The figures below are
from the last netlist of the session (28,831 cells, 438,407 um2, 4,302
registers). The runs in between moved by a few tenths of a percent in
utilization and a few tenths of a nanosecond in slack, never below the
target.

Results
-------

Timing is at the slow corner, ideal clocks, 5% OCV derates, 0.2 ns setup
and 0.05 ns hold uncertainty, with ``test_mode`` and ``scan_en`` free so
that shift paths are timed too.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1
     - placement 2
   * - die
     - 632.16 x 1338.12 um
     - 632.16 x 1258.74 um
   * - placed cells
     - 32,584
     - 32,429
   * - cell area
     - 529,963 um2
     - 528,763 um2
   * - utilization
     - 63.8%
     - 67.7%
   * - worst setup slack (TNS)
     - +0.006 ns (0)
     - +0.274 ns (0)
   * - worst register-to-register slack
     - +0.006 ns
     - +0.502 ns
   * - worst hold slack
     - +0.222 ns
     - +0.223 ns
   * - global route trial, overflow at 0.3 adjustment
     -
     - 22 tracks, Metal3 58%, Metal4 62%

The target at placement (WNS of at least -0.33 ns) is met. The early
sign-off run on ``build/tg_tile/3_2_place.def`` passed lock, sdc,
constrained and exceptions in both modes (SIGNOFF PARTIAL), once the tile's
port budgets were listed under ``[[timing.port]]`` in a scratch copy of the
configuration.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - slack
     - cells
     - from, to
     - cause
   * - +0.274 ns
     - 14
     - ``scan_en`` to the ``SCE`` pins of the queues
     - flow: the enable tree, timed here only because the flow leaves
       ``scan_en`` free; constant in both sign-off modes
   * - +0.415 ns
     - 2
     - ``offset_data[*]`` to ``offset_q[*]``
     - flow: the 1.9 ns budget of the offset bus and the walk from the
       pin to its register
   * - +0.502 ns
     - 24
     - ``g_channel[1].u_queue.entry_type[7][0]`` to
       ``g_channel[1].u_queue.entry_fine[7][7]``
     - RTL: queue insertion in one clock
   * - +0.522 ns
     - 29
     - ``u_launch.adder_fraction[4]`` to
       ``g_adder[2].u_adder.sum_release[4]``
     - RTL: the edge adder's carry into the release clock
   * - +0.522 ns
     - 26
     - ``g_adder[*].u_adder.wait_release`` to
       ``g_channel[*].u_counters.overflow_pending``
     - RTL: queue insertion feeding the overflow counter

The queue insertion path in ``tg_event_queue`` is the one to watch as the
clock tree and wires arrive. In one clock it selects each entry's
``new_release`` byte by the entry's stored type, compares it, reduces the
hits per type into ``request``, walks the free ranks for up to four
requests, and muxes ``new_fine`` into ``entry_fine``. An earlier RTL
missed here by 1.07 ns at synthesis (``tile_synth_1``). The adder path is
a long carry (``adder_fraction`` plus the offset) into ``sum_release``.
Both meet now with about 0.5 ns, which a propagated clock tree and routed
wires will take a good share of.

In placement 1 the worst path had an 81 fF wire on its last gate, which
design repair leaves because it is within the slew limit. The flow does no
timing repair before the clock tree, so such wires can come back with a
new netlist.

Scan
----

4,302 flops were swapped to ``sg13g2_sdfrbpq_1`` or ``_2`` and stitched
into six chains of 717 flops, each in a horizontal band from its
``scan_in`` pin on the west edge to its ``scan_out`` pin on the east edge.
The ``scan_en`` tree reaches every ``SCE`` pin with no net above eight
loads.

Six chains cannot meet the plan's limit of about 600 flops per chain. The
floorplan check fails on it::

    FAIL scan_chain_length: longest 717, at most 600

Eight chains per tile would give 538. That changes the tile's scan ports
and the top's chain map, so it is left to the plan.

Not checked
-----------

- Hold and setup after the clock tree, and the fast corner.
- Routing. The global route trial above is a probe, not a flow stage.
- Equivalence of the placed netlist against the RTL.
- IR drop. The grid passes ``check_power_grid`` on VDD and VSS.
