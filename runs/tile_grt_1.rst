Tile global route 1: layer adjustments
======================================

The first global route ran on the tile's first clock tree (``4_1_cts``,
33,371 cells, 69.2% utilization), with signals on Metal2 to Metal4 and the
adjustments that worked on larger IHP blocks: 0.65 on Metal2 and 0.15 on
Metal3 and Metal4 (a block without Metal5 keeps Metal3 low). It overflowed::

    [INFO GRT-9010] 37 gcell edges exceed the adjusted capacity by 39 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (460.8, 43.2) (489.6, 72.0) um: 106% of what detailed routing can fill; 0.5% of the die is above 100%.

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2           70238         45238           64.41%             0 /  2 / 33
    Metal3          209272         93641           44.75%             0 /  0 /  0
    Metal4          171789         95840           55.79%             0 /  1 /  6

All the overflow is vertical, 33 of the 39 tracks on Metal2, in a patch
about 90 um wide just above the south edge between x = 460 and 550 um. The
nets there belong to the event queue of channel 4 (``entry_fine`` and its
select logic), which the placer has put over the output pins of channels
5 and 6. The output wires of those channels climb through the same patch,
so Metal2 runs out of vertical tracks where the two meet.

The global route takes about a second here, so we swept the adjustments on
the same database. The router was told to finish with overflow so that each
setting could be counted.

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4
     - overflow (tracks)
     - worst setup slack (ns)
   * - 0.65
     - 0.15
     - 0.15
     - 39
     - +0.201
   * - 0.5
     - 0.15
     - 0.15
     - 1
     - +0.265
   * - 0.45
     - 0.3
     - 0.15
     - 2
     - +0.282
   * - 0.4
     - 0.2
     - 0.2
     - 0
     - +0.282
   * - 0.3
     - 0.3
     - 0.3
     - 4
     - +0.262
   * - 0.3
     - 0.15
     - 0.15
     - 0
     - +0.262
   * - 0.25
     - 0.25
     - 0.25
     - 0
     - +0.298
   * - 0.2
     - 0.2
     - 0.2
     - 0
     - +0.286

Slack is the global-route estimate at the slow and fast corners together,
before any repair. We kept 0.4 on Metal2 and 0.2 on Metal3 and Metal4: it
is the setting without overflow that holds the most Metal2 in reserve for
pin access, and the detailed route then closed with no violation in four
iterations (``tile_route_1``). Usage with it is 40% on Metal2, 48% on
Metal3 and 53% on Metal4, and the tightest patch is the same one at 104%.

The router does not stop on overflow. ``route.tcl`` therefore counts the
overflowing edges in the congestion report after the incremental route that
follows repair, and refuses to go on to detailed routing if there are any.
That gate was run once with the 0.65 setting and stopped as it should::

    global route: 22 edges over capacity
    Error: route.tcl, 59 global route overflows on 22 edges

Not tried: guiding each channel's queue into the slice above its own pins,
which would remove the crossing itself (see ``tile_place_3``).
