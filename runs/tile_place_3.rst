Tile placement 3: output registers fenced under their pins
==========================================================

The plan has each channel's adders, queue and output registers in a
vertical slice above its own edge output pins. The placer does not do that
by itself. Taking only the named registers (all other cells of the flat
netlist are unnamed), it put channels 0 to 3 in a column on the west half
and 4 to 7 on the east half, each over a quarter of the height.

We first fenced each channel's registers into its 78 um slice over the
full height. The placer counts a fenced area as lost to every other cell::

    [ERROR GPL-0303] Region top-level has no free row area for its instances.

We then fenced only the 44 output registers of each channel into a 60 um
band along the south edge under the channel's pins, and left the rest free.
Both runs below used the same netlist and outline.

.. list-table::
   :header-rows: 1

   * - figure
     - free placement
     - output band
   * - worst setup slack
     - +0.274 ns
     - -0.225 ns
   * - TNS
     - 0
     - -5.748 ns
   * - utilization
     - 67.7%
     - 67.6%
   * - channel registers, spread in x (1 sigma)
     - 88 to 135 um
     - 88 to 141 um

The band spread each channel over the whole height (1 sigma of about
300 um in y) without narrowing it in x. The worst paths ran from the
adders' ``sum_release`` registers into ``entry_fine`` and
``entry_release`` of queues that now lay far from them::

    -0.225  g_adder[].u_adder.sum_release[]$_DFF_P_/Q -> g_channel[].u_queue.entry_fine[][]$_DFFE_PP_/D

The band was dropped and placement is free again. A true slice needs
fences for whole channels, which in turn needs the channel logic to keep
its module names through synthesis (a hierarchical netlist) so that the
unnamed gates can be fenced with their registers. That was not tried.
