Tile floorplan 1: Metal5 straps cut the rails off
=================================================

The first tile grid had Metal1 rails, Metal5 straps 1.8 um wide between the
rails and TopMetal1 straps as supply pins, with via stacks from Metal1 to
TopMetal1. The grid builder stopped::

    [WARNING PDN-0178] Remaining channel (3.8400, 3.5600) - (628.3200, 15.3400) on Metal1 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (3.8400, 33.8000) - (628.3200, 53.1400) on Metal1 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally in this kit, parallel to the rails, so its straps
never land on a rail. Each strap lay within spacing of the Metal5 pads of
the stacks on the rails beside it, and those rails lost their connection.
We tried three cases on the same netlist:

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - result
   * - 1.8 um, with and without TopVia1 to TopMetal1
     - PDN-0179 on every rail near a strap
   * - none
     - clean
   * - 1.2 um or 0.8 um, centred between two rails
     - clean

The grid now uses 1.2 um Metal5 straps on the middle line of a row (the
builder's offset places a strap's centre, not its edge), joined to the
TopMetal1 straps. ``check_power_grid`` passes on VDD and VSS.
