Tile area 2: reductions and the 299-row outline
===============================================

We tried the reductions of the specification's Area section one by one on
the tile, from release 1.0.1's RTL, each through synthesis and most of them
through the tile's layout flow at four threads. Synthesis figures are the
netlist's cell area before the scan swap (``synth_estimate.txt``); layout
figures are the flow's stage summaries. The kept run is
``make tile-final`` on the committed RTL and settings.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - synthesis um2
     - registers
     - rows
     - routed cells um2
     - of the core
     - setup slack
   * - release 1.0.1
     - none
     - 440,082
     - 4,310
     - 343
     - 545,938
     - 67.4%
     - +0.184 ns
   * - a
     - release by compare, no due bits or immediate flags
     - 428,864
     - 4,182
     -
     -
     -
     -
   * - b
     - a, free ranks kept as entry numbers (20 flops a channel)
     - 414,901
     - 3,958
     - 343
     - 512,446 at global route, stopped on 53 overflows on one edge
     - 63.3%
     - +0.253 ns
   * - c
     - b, a clock gate for each queue entry in place of its hold logic
     - 409,485
     - 3,958
     -
     - not laid out
     -
     -
   * - d
     - a, even channels written early, free ranks built in the insertion
       clock
     - 398,789
     - 3,566
     - 299
     - 491,987
     - 69.7%
     - +0.234 ns
   * - e
     - d without any margin
     -
     -
     - 301
     - 496,919 at global route; 11 shorts in detailed route
     - 69.1%
     -
   * - f
     - d, only the odd channels' enables held for the adders' second clock
     - 397,271
     - 3,550
     -
     -
     -
     -
   * - g
     - f, no margin at the west and east edges, a row at the north and
       south edges
     -
     -
     - 299
     - 486,080
     - 68.0%
     - +0.154 ns
   * - h
     - f, one site of margin at the west and east edges, a row at the
       north and south edges
     - 397,271
     - 3,550
     - 299
     - 487,689
     - 68.4%
     - +0.228 ns, hold +0.088 ns
   * - kept
     - h, every switching port keeps its own buffer
     - 397,271
     - 3,550
     - 299
     - 485,087
     - 68.0%
     - +0.156 ns, hold +0.102 ns

What we learned from each:

- The due bits (96 flops) held a compare that the release clock has time
  for. Dropping them also dropped the immediate flags of the adders' sum
  and wait registers (32 flops).
- Trial c saved only 5,400 um2 for 96 clock gates, because synthesis had
  already folded the hold into the entries' write multiplexers. Its gate
  enables would have ended the queue's worst path at a latch clocked early
  by the gate's own insertion delay. We dropped it.
- A counter written as a 3-bit add and a 13-bit increment gave 397,229 um2
  against 397,271, so the counters stay as they were.
- Placement without its own timing buffers (``-keep_resize_below_overflow
  0``, trials b and g) came out 2,000 um2 smaller in one run and 5,400 um2
  larger in the other, so the placement settings stay as they were.
- Trial e's shorts were all north-edge Metal4 pins (``offset_data[14]``,
  ``pf_control[19]``, ``status_word[9]`` and others) against VDD at
  y = 1137.635 to 1137.78 um, 75.6 um apart, where the top rail's via stacks
  meet the TopMetal1 straps. Trial g routed clean, but the floorplan check
  failed ``supply_pins: supply pins on TopMetal1 Metal5 Metal1``, because
  the rails and the Metal5 straps reached the west and east edges. One site
  of margin there keeps them off the edge.
- Trial h failed one item of sign-off, ``port_buffers: 1 ports meet logic
  with no buffer or pad between: rst_n``. Timing-driven placement had put
  a buffer on ``rst_n`` before ``buffer_ports`` ran, and repair after the
  clock tree joined the clock gate's enable NAND to the port. The tile now
  keeps one buffer on every switching port as its only load, dont_touch,
  as the top already did, and the kept run has 752 port buffers.

The kept tile is 632.16 x 1137.78 um (719,259 um2 against the goal of at
most 720,000) with 485,087 um2 of routed cells on 713,395 um2 of core. Its
six scan chains hold 591 or 592 flops.

By unit and by class
--------------------

``make tile-area`` on the kept tile, against release 1.0.1
(``tile_area_1``). Logic is split over units by fan-out as there.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0.1 flops
     - kept flops
     - release 1.0.1 um2
     - kept um2
   * - event queue
     - 2,568
     - 2,088
     - 340,451
     - 298,911
   * - channel counters (with the even channels' event delay)
     - 304
     - 328
     - 57,024
     - 64,825
   * - edge adders
     - 544
     - 256
     - 53,127
     - 31,428
   * - launch pipeline
     - 215
     - 199
     - 19,086
     - 17,652
   * - prefetch queue
     - 255
     - 255
     - 24,456
     - 24,457
   * - tile input registers
     - 340
     - 340
     - 22,575
     - 22,519
   * - group control, mode, status, clock gate
     - 84
     - 84
     - 11,312
     - 11,197
   * - clock tree, port buffers, ports, unloaded cells
     - 0
     - 0
     - 17,907
     - 14,098
   * - routed
     - 4,310
     - 3,550
     - 545,938
     - 485,087

The counters' row grew because the rank tree that now runs in the
insertion clock feeds both the queue and the counters' event registers, and
the split books half of it to the counters. Setup repair grew from 29,698
to 34,483 um2 (4,530 cells); we did not trace which nets took the added
buffers. The clock tree shrank from 12,098 to 8,566 um2 with 740 fewer
flops.

Not run here: sign-off of the kept tile (the release run does it) and any
trial at the fast corner.
