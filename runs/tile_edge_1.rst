Tile edge 1: clock to edge pin against the vernier rule
=======================================================

The specification (Clock distribution, Edge outputs) holds every edge
output to 3.77 ns from the block's ``tclk`` port to the pin at the slow
corner, because the vernier samples on the source clock. With its estimate
of 1.5 ns for the port buffer and the trunk, that leaves 2.27 ns from the
tile's ``tclk`` pin, through the tile's gate and tree and the output
register, to the edge pin.

The tile's SDC gives the edge outputs 3.5 ns of output delay, counted from
the registers' mean clock arrival. That leaves them about 1.3 ns of slack
after routing, so repair never shortens them. On the routed tile of
``tile_route_1`` we measured the arrival at every edge pin, from the tile's
clock pin, with the 5% derates and extracted wires::

    slow  min 1.712 edge_fine[107]   max 2.845 edge_valid[30]
    fast  min 0.712 edge_fine[80]    max 1.080 edge_valid[30]

The worst paths start at a queue's ``edge_valid`` register that also feeds
the queue's own logic, so it sits among the queue's cells and reaches its
pin through 80 fF of wire and a repair buffer::

    1.216  g_channel[7].u_queue.edge_valid[3]/CLK
    1.901  .../Q             (sg13g2_sdfrbpq_1, 79 fF, slew 0.51 ns)
    2.516  rebuffer582/X     (sg13g2_buf_1, 81 fF)
    2.822  output5018/X      (sg13g2_buf_1)
    2.822  edge_valid[31]

As a trial we ran the back end again from the same placement with a scratch
copy of the SDC whose edge outputs had 5.37 ns of output delay. That is the
3.77 ns rule less the 1.5 ns trunk, turned into a budget from the mean
arrival (6.666 + 1.17 - 0.2 - 2.27 = 5.37 ns). It also meets the locked
port budget, which asks for at least 3.5 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - SDC as committed (3.5 ns)
     - trial (5.37 ns)
   * - clock pin to edge pin, slow (ns)
     - 1.712 to 2.845
     - 1.921 to 2.329
   * - clock pin to edge pin, fast (ns)
     - 0.712 to 1.080
     - 0.798 to 0.933
   * - worst setup slack after routing (ns)
     - +0.391
     - +0.186
   * - worst hold slack after routing (ns)
     - +0.113
     - +0.095
   * - cell area (um2)
     - 542,324
     - 544,766
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

With the tighter budget the worst edge is 0.06 ns over the 2.27 ns share,
against 0.58 ns over with the committed SDC, and the spread of the edges
falls from 1.13 ns to 0.41 ns. Closing the last 0.06 ns needs either a
little more of the trunk's 1.5 ns or output registers that do not also
feed the queue logic. The trial's SDC was a scratch copy, and the change to
``constraints/tg_tile.func.sdc`` is left to its owner. The trial was not
run through sign-off.
