Top memory test 1: the top with the memory test
===============================================

Each trial below synthesizes the top with the memory test and runs its flow
(``make top-global-route``, then ``make top-final`` where it got that far,
four threads) around release 1.1's tile, in a copy of the repository whose
only change is the strip height. Utilization is the targets check's:
routed cells over the core less the tiles, the table macros and their
keep-outs. Release 1.1 had 567,523 um2 of routed cells, 61.2% at a
192 um strip, and 394,251 um2 of cells at synthesis, macros left out.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL and flow
     - synthesis
     - strips
     - outcome
   * - a
     - one data decoder a channel, pairs turned by 180 degrees
     - 450,500 um2
     - 208, 216, 224 um
     - global route overflowed at 208 and 216 um; at 224 um it routed
       with 4.68 m of wire against 3.73 m in release 1.1
   * - b
     - a decoder a macro, from shared registers
     - 452,700 um2
     - 
     - synthesis merged the decoders back into one; netlist equal to a
   * - c
     - pattern registers a macro
     - 462,600 um2
     - 224, 228, 232 um
     - overflow at every strip, Metal2 at 95% to 104% of its capacity;
       placement repair 10,200 buffers in 3,600 nets and 10,000 more for
       53 setup misses
   * - d
     - as c, sequence, stage and operation registers without reset
     - 462,600 um2
     - 224, 228, 232 um
     - overflow at every strip
   * - e
     - pairs mirrored, one decoder a channel, fail flags without reset
     - 452,600 um2
     - 216, 224, 232 um
     - routed without overflow, setup -0.101, -0.475 and -0.707 ns at
       global route
   * - f
     - as e, compare path of three clocks
     - 452,600 um2
     - 224, 228 um
     - both to GDS, 643,898 and 646,248 um2 (64.0% and 63.6%); tclk skew
       1.08 ns at slow
   * - g
     - as f, tile delay read from the early arrival
     - 452,600 um2
     - 224 um
     - 643,450 um2, 64.0%, skew 0.435 ns
   * - h
     - as g, one stage a half row, lane decoder
     - 448,600 um2
     - 224, 228, 232 um
     - 228 um: 637,586 um2, 62.8%, setup +0.044 ns and hold +0.026 ns in
       the flow, every target met (kept); 232 um: 650,814 um2, 63.5%;
       224 um stopped at global route

The cells that the test adds at synthesis are about 54,000 um2: 1,088
exclusive-ORs of the compare, nine data decoders, the four reduction trees
of each macro and 292 flops. Routed, the top grew by 70,000 um2.

Trial a put one data decoder in each channel for both of its macros. The
two macros of a pair stood turned by 180 degrees (R90 and R270), so the
same bit of the two sat at opposite ends of the 784 um pin edge, and each
of the 576 decoder nets ran the length of the channel. Trial b decoded
each macro's word beside its own pins, but from the pair's shared
registers; synthesis merged the two decoders, since they compute the same
function of the same registers, and the netlist came out the same. Trial c
gave each macro its own registers.

Trial c's placement showed 53 setup misses before repair, most of them on
the tclk reset's recovery paths. The reset reaches its registers through
the test mode bypass of its synchronizer, which the flow times from the
port, and placement had buffered its net as one chain of 25 buffers
(-2.96 ns at a fail flag of group 3):

::

    Startpoint: tclk_rst_n (input port)
    Endpoint: g_group[3].u_slice.g_bank[2].u_bank.fail$_DFFE_PP0P_
    ...
     5    0.06    0.41    0.46    9.25 ^ load_slew88764/X (sg13g2_buf_1)
                  0.42    0.01    9.27 ^ g_group[3].u_slice.g_bank[2].u_bank.fail$_DFFE_PP0P_/RESET_B
                                 -2.96   slack (VIOLATED)

The repair that followed inserted 10,000 buffers and upsized 17,800 cells.
Trials d and e took every test register off the reset that did not need
one: the sequence, operation and stage registers clear from the
controller's reset within three clocks, and the fail flags, which sit in
the channels, clear at the start of each session, with register ``0x26``
counting a flag only once it has been cleared. Trial e also mirrored the
second macro of each pair (MXR90), so that each pin stands level with the
same pin of the first, and the pair's decoder nets cross the channel
straight. Global route then had no overflow, and its worst paths ran from
the pattern registers through the decoder, the compare and the reduction
tree to a fail flag:

::

    [INFO LPN-0116] The worst path runs from g_group\[2\].u_slice.g_port\[1\].u_port.data_background\[2\]$_DFF_P_/CLK
    to g_group\[2\].u_slice.g_bank\[2\].u_bank.fail$_DFFE_PP_/D, with slack -1.023.

An element's pattern goes out with its first access after two clocks
without access, and the compare of its first read comes two clocks later,
so that path has three clocks; trial f constrains it so, with the reason
in the constraints and a testbench assertion behind it. Trial f then
reached GDS, but its clock tree was not balanced. The clock tree step reads
the tile's inner delay from the arrival at the tile's clock pin with ideal
clocks, and with 371 more tclk pins the unbuilt clock net carried 9.9 pF
against release 1.1's 8.9 pF. The late arrival at the pin became the port
driving cell's own delay:

::

        Cap     Slew    Delay     Time   Description
      9.914   30.929   22.614   22.614 ^ tclk (in)
               0.000    0.000   22.614 ^ u_tile0/tclk (tg_tile)

The step took the tile's delay for -9.24 ns, padded no tap, and a strip
tap of three registers stood 1.08 ns ahead of the tiles. Trial g reads the
early arrival alone (0.956 ns, against 0.989 ns as the mean in release
1.1), and the skew went back to 0.435 ns. Trial h shares one stage
register between the two groups of each half of the macro row, and builds
each data word from one 16-bit lane pattern and a flip for each lane,
which took 4,000 um2 off synthesis.

.. list-table:: Kept trial against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - trial h, 228 um
   * - die
     - 2663.52 x 2154.60 um, 5,738,820 um2
     - 2663.52 x 2188.62 um, 5,829,475 um2
   * - routed cells of the top, utilization
     - 567,523 um2, 61.2%
     - 637,586 um2, 62.8%
   * - hold cells of the top
     - 1.66%
     - 1.41%
   * - tclk insertion, skew at slow
     - 2.718 ns, 0.393 ns
     - 2.764 ns, 0.427 ns
   * - latest edge pin at slow
     - 3.601 ns
     - 3.646 ns
   * - setup, hold in the flow
     - 
     - +0.044 ns, +0.026 ns

The run of trial h at 232 um gave 13,000 um2 more cells than at 228 um
from the same netlist, and the one at 224 um stopped at global route, so
the figures move by about a point of utilization between strips. 228 um
leaves 0.2 points to the band's upper edge and 20,500 um2 to the die-area
goal. Not run: a strip of 236 um, whose die (5,856,015 um2) would break
the goal.
