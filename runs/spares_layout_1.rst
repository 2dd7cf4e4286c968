Spares layout 1: spare cells in both levels and the edge outputs' margin
=======================================================================

Each trial ran the tile from release 1.4's RTL (``make tile-final
tile-views``, four threads, eight for detailed routing), and the kept ones
the top after it (``make top-final top-views``, ``make check-targets``). The
tile's RTL is release 1.3's, so its trials start from the same synthesis.
``edge`` is the latest edge port of the tile after its clock pin at the slow
corner, read from the routed tile with its extracted parasitics (release
1.3: 2.044 ns); ``mean`` is the registers' mean clock arrival after the
tree at the slow corner on placement estimates.

Release 1.3's latest edge pin sits behind a weak register driving a long
wire. The tile's path to ``edge_fine[74]``::

    1.176  g_channel[1].u_queue.edge_fine[34]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    0.613  .../Q           0.094 pF, 0.317 ns slew
    0.255  output6618/X    sg13g2_buf_1, the port buffer at the pin
    2.044  edge_fine[74]

The register stands among the queue logic that feeds it, up to 0.5 mm from
its pin, and the port buffer stands at the pin, so the register drives the
wire. Above the register, the tree builder had put three buffers between
the tile's clock pin and the root gate (0.24 ns) to balance the root
branch against the side gates' branches, which come behind a buffer of
their own (design review, P1). At the top, the trunk to each tile pin is
unchanged.

.. list-table:: Tile trials
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - a
     - the edge registers' clock pins given a latency of -0.3 ns, built as
       skew by the tree builder
     - the rest of the tree came 0.3 ns later instead (mean 1.526 ns), the
       edge registers at 1.31 ns
   * - b
     - the edge registers on a tree of their own behind a buffer on the
       root gate's output
     - edge registers at 1.25 to 1.27 ns, no earlier than the rest
   * - c
     - a copy of the root gate for the edge registers on the tile's clock
       net, beside the root gate, beside the pin or at the registers'
       centre
     - edge registers at 1.26, 1.12 and 1.40 ns, mean 1.44, 1.21 and
       1.64 ns: a gate away from the pin loads the pin's net, and its tree
       still crosses the tile from north to south (0.80 ns)
   * - d
     - the free net at the pin built by hand (root gate, side buffer and
       ``wake_q`` on it, trees below the gates only), with c's copy beside
       the pin
     - mean 1.107 ns, edge registers 1.13 to 1.16 ns, 0.15 ns less tree
       cell area; the counters' branches 0.35 ns earlier than the root's
   * - e
     - d, each side gate padded with delay cells until its registers' mean
       arrival meets the root gate's, and each edge port buffer (now
       ``sg13g2_buf_2``) moved beside its register
     - register load 0.094 to 0.008 pF, clock to output 0.61 to 0.35 ns;
       tile setup +0.202 ns; 318 hold cells on 182 edge paths, since the
       copy's tree came 0.08 ns ahead of the mean at the fast corner and
       the port budget's hold counts from the mean
   * - f
     - e without the copy of the root gate: the edge registers on the root
       gate's tree (kept)
     - edge 1.802 ns, setup +0.278 ns, hold +0.071 ns, no hold cells on
       edge paths
   * - g
     - f, ``wake_q`` padded like the side gates
     - block-wide skew 0.51 ns, where ``wake_q`` on the bare free net had
       given 1.02 ns, over the 0.8 ns limit
   * - h
     - g, the repair on the global routes held under 68.8% of the core
       (kept)
     - 68.8% routed, setup +0.201 ns, hold +0.074 ns, edge 1.864 ns

The spare cells went through four forms before the tile held its band:

.. list-table:: Spare trials in the tile
   :header-rows: 1

   * - trial
     - spare cells
     - outcome
   * - s1
     - sites by greedy cover of the logic, a tie cell for each spare cell
     - 29 clusters, 1.26% of the cells
   * - s2
     - sites on the fewest equal rectangles of 150 um half-diagonal, a tie
       for each spare cell, ten cells a cluster
     - 18 clusters, 0.78%, routed at 69.7%
   * - s3
     - ties shared up to the fanout limit, no spare buffer (two inverters
       make one), a flop in every second cluster, a spare diode
     - 18 clusters, 0.55%, routed at 69.0 to 69.2% as the tree and repairs
       moved between runs
   * - s4
     - the tile's grid at 155 um half-diagonal, three by five rectangles
       (kept)
     - 15 clusters, 1,998 um2, 0.42%; with h, 68.8% routed

The global route's check of overflow also changed. After a reroute that
found no congestion, the router's report held the markers of the route
before it, which it says itself::

    [WARNING GRT-1279] This global route stored no congestion markers. The 4 markers
    in category "Global route" are from an earlier global route; ...

Each route now starts without the old markers, and only an edge whose
usage passes the layer's tracks counts as overflow; an edge over the
capacity that the adjustments leave is a reserve for later routing. A
report with a marker but no figures stops the run, which was seen once on
a report written for the purpose.

At the top, spare clusters on the placed logic (buffers, ties and port
buffers left out) came to 59, 7,786 um2, 1.1% of its cells, and the top's
utilization would have left its band at release 1.3's outline. The strip
took two more rows (228 to 235.56 um), and the die grew to 2663.52 x
2196.18 um (5,849,609 um2, within the 5,850,000 um2 goal).

.. list-table:: Figures of the kept layout against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - latest edge pin, slow (flat)
     - 3.761 ns
     - 3.596 ns
   * - latest edge pin, fast (flat)
     - 1.534 ns
     - 1.478 ns
   * - tile utilization
     - 68.4%
     - 68.8%
   * - top utilization
     - 62.9%
     - 62.8%
   * - block-wide insertion and skew, slow
     - 2.826 ns, 0.431 ns
     - 2.740 ns, 0.510 ns

Power of the kept layout at sign-off, typical corner, ``workload``, split
by ``flow/power_account.py`` over the sign-off command's power reports of
release 1.3's recording run and of this candidate:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.3 (mW)
     - release 1.4 (mW)
   * - tile, one instance
     - 22.10
     - 21.98
   * - top's own cells
     - 56.58
     - 56.08
   * - table macros, 18 instances
     - 51.00
     - 51.00
   * - block
     - 195.98
     - 194.98

The tile's tree draws 0.18 mW less with its free net built by hand, and
its edge port buffers 0.15 mW more; the spare cells take 0.02 mW in a tile
and 0.22 mW at the top, mostly the spare flops' clock pins. The top's tree
draws 0.63 mW less, with fewer pads on shorter trees.
