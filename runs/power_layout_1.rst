Power layout 1: the gated tile and the top around it
====================================================

Each trial below ran the tile and the top from synthesis (``make tile-final
tile-views top-global-route``, then ``top-final`` and ``check-targets`` where
it got that far, four threads) in a copy of the repository. The gates are
those of the specification's Power section. Latencies are the tree
builder's own figures at the slow corner, ``mean`` the registers' mean
clock arrival after the tree, and ``edge`` the latest edge port of the
tile after its clock pin, both at the slow corner on placement estimates.
Release 1.2's tile gives 1.149 to 1.202 ns, a mean of 1.168 ns and an edge
of 2.024 ns by the same measures.

.. list-table:: Tile trials
   :header-rows: 1

   * - trial
     - gates and tree
     - outcome
   * - a
     - a gate for each entry's 17 registers, below the root gate
     - latency 1.63 to 1.74 ns: the gates' branches add a stage that the
       builder balances everywhere
   * - b
     - three gates an entry, each driving at most eight registers
     - latency 1.39 to 1.46 ns, 1,027 tree cells, 70.0% of the rows
   * - c
     - one gate a queue, below the root gate
     - latency 1.57 to 1.64 ns
   * - d
     - one gate a queue beside the root gate on the free clock, skew
       limit 0.15 ns
     - latency 1.21 to 1.28 ns, but 1,373 tree cells, 69.3% at the tree
   * - e
     - as d, skew limit 0.2 ns
     - 742 tree cells, 68.4% routed, 23.52 mW at sign-off; the top's
       global route then failed at -1.19 ns
   * - f
     - as e, the north pins at release 1.2's places
     - the builder planned skew on purpose (1,394 cells of fanout 1 to 3,
       69.3% at the tree); with no skew on purpose and buffers, latency
       1.48 to 1.53 ns; with inverters alone, 1.20 to 1.23 ns
   * - g
     - as f, the counters' gates added, inverters and buf_16, the side
       gates behind a buffer of their own (kept)
     - latency 1.17 to 1.25 ns, mean 1.203 ns, edge 2.089 ns; global
       route overflowed by one track on two vertical edges over the queues
       until the vertical layers kept 0.35 and 0.15 in hand; 68.4% routed

Trial a's log shows the cause of its latency::

    [WARNING CTS-0927] tclk reaches a clock gate or divider 1374.7 ps before its last register.
    [INFO CTS-0901]  Latency 1630.1 - 1742.2 ps, skew 112.1 ps, largest slew at a register 104.7 ps

The gate stands where a leaf buffer would, its own delay (about 0.19 ns
for the kit's only gate cell, sg13g2_slgcp_1) comes on top of the leaf
stage, and the builder delays every other branch to match, the output
registers too. A gate beside the root gate instead starts a branch as
short as the root's, so the builder balances the two at about release
1.2's depth.

The north pins moved in trial e, because the placer of the pins puts the
free ones by the netlist. The top's global route then found 8,575 tracks
over 115% against 6,258 for release 1.2, and its repair on the global
routes, having reached +0.057 ns, was taken back:

::

    [INFO RSZ-9930] The repair is taken back (WNS -1.238, TNS -6.1, area +0.6%): timed in full, it ended worse than it began.

With the pins in place, the top's global route on trial g's tile ended at
-0.159 ns. Its repair had reached +0.109 ns, and the incremental route
that followed took the repaired nets round the crowded macro channels.

.. list-table:: Top trials on trial g's tile
   :header-rows: 1

   * - trial
     - change
     - cells at global route
     - routed, utilization
     - edge outputs at slow
   * - h
     - a second setup repair after the incremental route
     - 640,966 um2, +0.663 ns
     - 641,049 um2, 63.1%
     - 3.733 ns
   * - i
     - as h, the first repair aiming 0.2 ns past zero (kept)
     - 639,057 um2, +0.230 ns
     - 639,126 um2, 62.9%
     - 3.761 ns
   * - j
     - as h, a strip of 232 um
     - 633,538 um2
     - 633,616 um2 on 1,025,397 um2, 61.8%
     - 3.767 ns

Trial i meets every target of the top at the outline of release 1.2, with
0.1 points of utilization and 9 ps of the edge-output rule left. Trial j
would have needed a new outline and met the edge rule by 3 ps. The latest
edge pin of each trial is ``edge_fine[714]`` of tile 2, whose registers
come later than release 1.2's because the tile's tree is balanced against
the side gates' branches (row P1 of the design review).

A tree built on each gated net alone, with the free clock buffered by
hand so that no branch waits for another, gave the latest edge pin at
2.357 ns, because the clock port then drove the whole free net. Not run: a
tree in which the output registers take a branch of their own ahead of the
rest, which the tree builder balances away unless skew on purpose is
allowed, and with skew on purpose the tree grew by 650 cells.
