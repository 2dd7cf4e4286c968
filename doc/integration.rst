Integration of tg_top
=====================

``tg_top`` is a hard block on IHP SG13G2 with its four tiles and 18 table
macros inside. The chip places it with its south edge against the 32 vernier
delay lines, clocks it from the reference receiver that also clocks the
verniers, and feeds its supply through TopMetal2 straps. Its behaviour is
given in the specification, and its ports, packets and registers in the
interface document. These notes give what the chip top needs besides.

Each measured figure names the run record in runs/ that made it, and
figures read from the timing views say so. The figures are those of
release 1.4's layout, made by run ``spares_layout_1``, except where a
figure names an earlier release. Positions of pins and straps come from
the pin order and chain lengths from the scan description, both written
from the routed top of release 1.4.

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff`` together with a
``MANIFEST`` of sha256 sums. A received copy is checked in its folder with
``sha256sum -c MANIFEST``, which must report every file as OK.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
   * - ``tg_top.gds``
     - layout of the block with the tiles, the table macros and the cells
       merged in
     -
   * - ``tg_top.lef``
     - abstract: outline, pins and obstructions
     -
   * - ``tg_top_slow.lib``
     - timing model
     - slow_1p08V_125C
   * - ``tg_top_typ.lib``
     - timing model, for power and clock slew
     - typ_1p20V_25C
   * - ``tg_top_fast.lib``
     - timing model
     - fast_1p32V_m40C
   * - ``tg_top.v``, ``tg_tile.v``
     - routed netlists of the top and of the tile, which the top instantiates
       four times
     -
   * - ``tg_top_slow.spef``, ``tg_top_typ.spef``, ``tg_top_fast.spef``
     - parasitics of the top's own nets
     - as named
   * - ``tg_tile_slow.spef``, ``tg_tile_typ.spef``, ``tg_tile_fast.spef``
     - parasitics of the tile's nets, for each of the four instances
     - as named
   * - ``tg_tile_slow.lib``, ``tg_tile_typ.lib``, ``tg_tile_fast.lib``
     - timing models of the tile, as the top's sign-off reads them
     - as named
   * - ``tg_top.func.sdc``, ``tg_top.shift.sdc``, ``tg_top.capture.sdc``
     - constraints of the functional, the shift and the capture mode, with
       the reference pins of the port budgets written out
     - slow
   * - ``tg_top_pin_order.tsv``
     - every port with its direction, clock, edge, place along the edge,
       layer, centre and size
     -
   * - ``tg_top_scan_chains.txt``
     - every scan chain with its ports, clock and flops in shift order
     -
   * - ``spec.rst``, ``interface.rst``, ``integration.rst``
     - specification, interface and these notes
     -
   * - ``tg_model.sv``
     - reference model, cycle for cycle at the ports
     -

The pin order and the scan description are generated from the routed DEFs
by ``flow/tg_top/pin_order.tcl`` and ``flow/tg_top/scan_description.tcl``,
and each says so in its first line. A corner's cells are the kit's library
of that name, and the table macros take the kit's nearest views. The set
is written by ``make handoff`` from the routed top of release 1.2.

The block's Liberty views are the supported way to time it in the chip.
A flat chip-level run is possible too. It reads ``tg_top.v`` and
``tg_tile.v``, the table macros by the kit's Liberty views, the top's SPEF
for the top's own nets and the tile's SPEF once for each of the four tile
instances by its path (in OpenSTA, ``read_spef -path u_tile0
tg_tile_slow.spef`` and the same for ``u_tile1`` to ``u_tile3``), then the
mode's SDC. Our own flat timing reads the layout this way
(``flow/flat_timing.tcl``).

Placement
---------

The outline is 2663.52 x 2196.18 um (5,849,609 um2) with its origin at the
southwest corner, two rows taller than release 1.3's for the spare cells
(run ``spares_layout_1``). The block is delivered in R0,
with the link pins on the north edge and the edge outputs on the south
edge. The top's own cells fill 62.9% of its core less the tiles, the table
macros and their keep-outs, against the specification's 62% (run
``spares_layout_1``).

The vernier delay lines abut the south edge. Each of the 1,408 edge outputs
is a Metal4 pin at that edge, below the tile that drives it, so a vernier
input on Metal4 at the same x meets it without a wire. Any wire that the
chip puts between them counts in the vernier's setup (Clocks).

The abstract blocks Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1
over the whole outline. On TopMetal2 the block holds only its supply
straps, which are its supply pins, and the abstract has no obstruction
there. The chip routes no signal across the block, and must reach each
signal pin from outside the outline on the pin's own layer. The north, west
and east edges therefore need a routing channel in front of their pins.

Fill and density
~~~~~~~~~~~~~~~~

The block is delivered without fill: its GDS holds the cells, the macros,
the tiles, the routing and the supply grid, and no fill shapes on any
layer. No density check was run on the block, and the sign-off command's
runs note that they do not check density. The chip's fill has to bring the
block's area, together with the rest of the die, to the kit's density
rules:

.. list-table::
   :header-rows: 1

   * - layer
     - rules
     - density
   * - Activ
     - AFil.g, AFil.g1 (global); AFil.g2, AFil.g3 (any 800 x 800 um window)
     - 35% to 55%; 25% to 65%
   * - GatPoly
     - GFil.g (global)
     - at least 15%
   * - Metal1 to Metal5
     - M1.j, M1.k, Mn.j, Mn.k (global); MFil.h, MFil.k (any 800 x 800 um
       window, fill included)
     - 35% to 60%; 25% to 75%
   * - TopMetal1, TopMetal2
     - TM1.c, TM1.d, TM2.c, TM2.d (global)
     - 25% to 70%

Metal plates wider than 35 um need slits (Slt.i). The abstract blocks
Metal1 to TopMetal1 over the whole outline, so a fill tool that works from
the abstract leaves the block's area empty: the fill over the block must be
placed from its GDS, clear of its shapes by the kit's spacing rules.

Pins
~~~~

Every signal pin is 0.20 um wide along its edge and reaches 0.72 um into the
block, so its centre lies 0.36 um inside the edge (y = 2188.26 um on the
north edge, x = 2663.16 um on the east edge). The supply pins are straps on
the block's face (edge ``face`` in the pin order). The pin order gives each
pin with the clock of its port budget, or ``static``, ``async`` or
``supply`` for the test controls, the resets and the supplies. The table
below sums the pins up by interface.

.. list-table:: Pins by interface (pin order of run ``top_memtest_1``)
   :header-rows: 1

   * - interface
     - pins
     - edge
     - layer
     - span along the edge (um)
   * - ``link_*`` of group 0
     - 42
     - north
     - Metal2 and Metal4 in turn
     - x 4.32 to 35.52
   * - ``link_*`` of groups 1 and 2, ``lclk``, ``lclk_rst_n``,
       ``sync_start``, ``status_*``
     - 132
     - north
     - Metal2 and Metal4 in turn
     - x 1360.32 to 1423.68
   * - ``link_*`` of group 3
     - 42
     - north
     - Metal2 and Metal4 in turn
     - x 2628.00 to 2659.20
   * - ``edge_*`` of tiles 0, 1, 2 and 3
     - 352 each
     - south
     - Metal4
     - x 40.80 to 666.24, 693.12 to 1318.56, 1344.96 to 1970.40 and
       1997.28 to 2622.72
   * - ``tclk``, ``tclk_rst_n``
     - 2
     - west
     - Metal3
     - y 11.34 and 18.48
   * - ``scan_in`` of chains 0 to 23, ``scan_en``
     - 25
     - west
     - Metal3
     - y 127.68 to 1072.26, with ``scan_en`` at 588.84
   * - ``scan_in`` of chains 24 to 31, ``test_mode``
     - 9
     - west
     - Metal3
     - y 1282.26 to 1288.98, with ``test_mode`` at 1288.98
   * - ``scan_out`` of chains 0 to 31
     - 32
     - east
     - Metal3
     - at the heights of the matching ``scan_in``
   * - ``VDD``, ``VSS``
     - 30 and 29
     - face
     - TopMetal2
     - y 14.00 to 2137.96

Supply straps
~~~~~~~~~~~~~

The block's supply pins are its TopMetal2 straps (``flow/tg_top/pdn.tcl``).
They run east to west across the whole block, from x = 0 to
x = 2663.52 um, and each is 2.2 um wide. VSS straps stand at y = 21.16 um
and every 75.6 um above it up to 2137.96 um, and VDD straps at y = 58.96 um
and every 75.6 um above it up to 2175.76 um, so neighbouring straps of the
two nets are 37.8 um apart. One more VDD strap stands at y = 14.00 um. The
pin order lists all 59 (30 VDD and 29 VSS), one row for each of their
shapes. The taller die of release 1.2 gained the VDD strap at 2175.76 um.

TopMetal2 is the kit's top layer, so the chip's grid meets the block in the
same layer. Each strap must be joined by a TopMetal2 strap of the same net
and width at the same height, at the west edge, the east edge or both. The
straps reach both edges, and the abstract has no TopMetal2 obstruction, so
a chip strap meets each pin at the edge. ``make check-strap-access`` checks
this on the delivered abstract: a TopMetal2 wire of the strap's width,
brought in from either edge at each strap's height, must overlap its pin
without crossing an obstruction or another pin. All 59 straps pass it from
both edges (run ``top_memtest_1``). Release 1.0's abstract, whose straps
ended 35.52 um inside the edges under an obstruction over the whole
outline, fails it (run ``top_straps_1``).

Clocks
------

``tclk`` enters at the southwest corner from the die's reference receiver,
which also clocks the vernier delay lines directly. The verniers sample the
edge outputs on the source clock one period after the edge that launched
them, so the insertion delay of the block's tree counts against the edge
outputs' period. ``lclk`` comes with the link from the pattern sequencer and
is asynchronous to ``tclk``. Every register and table macro uses the rising
edge only.

The constraints give each clock a 50% duty cycle and drive every input,
the clocks included, from sg13g2_buf_2, and the figures below were measured
that way. The chip must therefore drive each clock pin with a transition no
slower than sg13g2_buf_2 gives into the pin's capacitance, keep each phase
longer than the minimum pulse width, and keep the jitter of each clock
within the uncertainty that the constraints reserve.

.. list-table:: Clock pins
   :header-rows: 1

   * - pin
     - period, function and shift (ns)
     - uncertainty, setup and hold (ns)
     - pin capacitance, slow view (fF)
     - minimum pulse width, slow view (ns)
   * - ``tclk``
     - 6.666 and 40.0
     - 0.2 and 0.05
     - 21.1
     - 0.63
   * - ``lclk``
     - 13.333 and 40.0
     - 0.4 and 0.05
     - 23.0
     - 0.43

.. list-table:: Clock figures, flat across both levels (run ``top_memtest_1``; mean arrivals of release 1.1)
   :header-rows: 1

   * - figure
     - slow (ns)
     - fast (ns)
     - limit (ns)
   * - ``tclk`` insertion delay, to every flop and macro clock pin
     - 2.764
     - 1.163
     - 5.1
   * - ``tclk`` skew over the same pins
     - 0.427
     - 0.177
     - 0.8
   * - ``tclk`` mean arrival at its registers, where the port budgets start
     - 2.521
     - 1.068
     -
   * - ``lclk`` mean arrival at its registers, where the port budgets start
     - 0.941
     - 0.400
     -

The insertion delay is the latest arrival with the 5% late derate of the
constraints. The skew and the mean arrivals are taken midway between the
early and the late arrival. The port budgets of the link, sync and status
pins (6.7 ns in and 6.0 ns out on ``lclk``) count from the mean clock
arrival at the registers, not from the clock pin. The hand-off SDCs name
that reference pin for every port, so a chip-level timing run counts the
block's insertion delay on its own.

Edge outputs
~~~~~~~~~~~~

Let ``t_pin`` be the delay from a ``tclk`` edge at the ``tclk`` pin to an
edge pin, ``s`` the time by which the reference edge reaches the ``tclk`` pin
after it reaches a vernier's clock pin, and ``t_setup`` the vernier's setup.
An edge meets the vernier when::

    t_pin + s + t_setup <= 6.666 - 0.2 = 6.466 ns

The block was built on ``t_setup = 2.7 ns`` and ``s = 0``, which leaves
3.77 ns for ``t_pin`` at every edge pin (specification, Edge outputs). The
latest edge pin is reached 3.595 ns after the ``tclk`` pin at the slow
corner and 1.478 ns at the fast corner (run ``spares_layout_1``), so
0.175 ns remain for ``s`` together with any vernier setup above 2.7 ns.
Chip integration has to confirm the vernier's setup and the skew ``s``
against these figures.

On the hold side an edge pin must not change before the vernier's hold time
has passed after the same reference edge::

    t_pin(earliest) + s >= t_hold + 0.05 ns

The port budget's hold check keeps every edge pin at or after the mean
``tclk`` arrival (0 ns of output delay for hold), which was 1.068 ns after
the ``tclk`` pin at the fast corner in release 1.1 and was not measured
again. With ``s = 0`` the verniers may thus ask up to about 1.0 ns of hold
at the fast corner. In the flat timing that the models are checked
against, the earliest edge pin (``edge_fine[67]``) is reached 1.211 ns
after the ``tclk`` pin at the fast corner, with no slew at the clock pin
and the 0.95 derate (run ``top_memtest_1``).

Resets
------

Both resets are active low and asynchronous at the pins. Each domain takes
its reset through a two-stage synchronizer, and the block clears the link
FIFOs in a fixed order of its own, so the pins may fall and rise in either
order. Both clocks must run while either pin is low, and a pulse must last
at least 8 ``tclk`` clocks and 4 ``lclk`` clocks (53.3 ns at 150 and
75 MHz). Either pin also takes ``link_ready`` low through logic, and
``lclk_rst_n`` takes ``status_ack`` low, ahead of the synchronizers. The full rules are in the specification (Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - first access after it ends
   * - ``tclk_rst_n``
     - Every group goes to IDLE. Queues, counters, sticky bits and mode
       registers are cleared, both sides of every link FIFO are cleared and
       ``link_ready`` is low. The tables keep their contents.
     - Link words once ``link_ready`` is high, within 8 ``lclk`` clocks of
       the pin's rise. A status read in progress completes, with its
       snapshot from before the reset if it was already taken and from
       after it otherwise (interface, Where requests meet).
   * - ``lclk_rst_n``
     - The link FIFOs and the prefetch are cleared. An ARMED or RUN burst
       ends as an underrun would, with sticky ``link_reset`` (not
       ``underrun``), and vectors already popped still produce their edges.
       Counters, sticky bits, mode registers and tables are kept. A status
       read in progress is abandoned.
     - Link words and status reads from the first ``lclk`` clock after
       ``link_ready`` rises. An abandoned read is started again.

The bench runs ``tclk_reset`` and ``lclk_reset`` make an access in the first
clock after each reset (specification, Verification plan). In test mode the
synchronizers pass the reset pins straight through, so both pins must stay
high while the chains shift.

Sequencer
---------

The pattern sequencer drives the links, ``sync_start`` and the status port
on ``lclk``. Its rules, given in full in the interface document (Link word,
Status read, Where requests meet) and in the specification (Group states,
Burst sync), are these:

- A group arms on its first vector. ``sync_start`` is sent only once every
  group of the burst reads ``armed`` (bit 3 of its status word), and it is
  high and then low for at least one ``lclk`` clock and two ``tclk`` clocks
  each. A group that is not ARMED ignores it.
- Config packets (table, mode and clear writes) are executed only while
  their group is IDLE. A config packet behind a burst waits at the FIFO head
  and ends the burst, so every burst ends with one (NOP will do).
- A vector that comes too late ends its burst as an underrun, and the group
  discards every vector up to the next config packet.
- A status read is a four-phase handshake on ``status_req`` and
  ``status_ack``, with ``status_addr`` stable while ``status_req`` is high.

Memory test
-----------

The 18 table macros carry a memory test of their own (specification, Memory
test). The sequencer starts it with a config packet on each link and reads
the result from the status port, so it needs no test pins and serves at
wafer sort, at final test and at power-up on the instrument card alike. It
runs at the rate of ``tclk``, one access a clock in every macro, so at
150 MHz it also tests the macros at speed.

A test of the whole block takes these steps:

#. Both clocks run, both resets are released and ``test_mode`` is low. The
   memory test is held off in test mode.
#. Read status register ``0x25`` and keep the four session counts, bits
   31:16, four bits a group.
#. Send the MEMTEST packet ``0xD00000000F`` on every link: bit 39 set,
   opcode 5 in bits 38:36 and the group mask 0xF in bits 3:0. Each group
   takes it once it is IDLE, so a packet behind a burst ends that burst
   first.
#. Poll ``0x25`` until every group's count has changed. The session ends
   22,383 ``tclk`` clocks (149.2 us at 150 MHz) after the last of the four
   packets is taken from its FIFO.
#. Read ``0x26`` (fail bits) and ``0x27`` (tested bits). At ``CHANNELS =
   8`` a good block reads ``0x00000`` and ``0x3FFFF``. A set fail bit names
   the macro (bit ``4g+m`` is offset macro ``m`` of group ``g``, bits 16 and
   17 the period macros).
#. Write every offset and period that the next burst uses. A passing test
   leaves every word of every tested macro zero.

A mask of fewer groups tests only their offset macros, and a period macro
only when both of its groups are in the mask (0x3 and 0xC test one period
macro each), while the other groups go on running. Every group of a mask
gets the same mask. The fail bits do not raise ``status_alert``.

At wafer sort the tester drives the links and the status port on ``lclk``
like a sequencer, and ``tclk`` at the rate at which the macros are to be
tested. The test finds stuck-at, transition, address decoder, coupling and
write mask faults in every word and bit of the 18 macros. It does not
look for retention faults, and it does not reach the macros' functional
data and mask pins, which scan tests up to the pins only (specification,
Memory test).

Spare cells and metal changes
-----------------------------

Both levels carry spare cells for a fix by the metal and via layers alone
(specification, Spare cells and revision). They stand in clusters, each
with two ``sg13g2_inv_2``, a ``sg13g2_nand2_1``, a ``sg13g2_nor2_1``, a
``sg13g2_a21oi_1``, a ``sg13g2_o21ai_1``, a ``sg13g2_mux2_1``, a
``sg13g2_xor2_1``, a spare diode (``sg13g2_antennanp``) and, in every
second cluster, a ``sg13g2_dfrbpq_1``. Their inputs sit on tie-low cells of
the cluster, and the flop's clock on the nearest leaf of its level's tree,
so a flop used by a fix comes clocked and reset until its reset pin is
moved. Cluster ``n`` is the instances ``spare_n_*``. Each tile holds 15
clusters, on a grid of three by five over its core, and the top 59, along
its strip and up the channels between the macro columns; every logic cell
has a cluster within 155 um in the tile and 150 um at the top. The spare
stage's report of each level (``reports/3_3_spares.txt`` in the level's
build folder) lists each cluster's place, and the hand-off netlists and
DEFs hold every spare cell by name. The tile's abstract covers its spare
cells with the rest of its obstructions.

A change reaches the spare cells through ``flow/lib/metal_eco.tcl`` and
each level's ``metal_eco.tcl``, on the level's routed database. Its change
list connects, disconnects and moves pins, or puts two spare inverters in
series on a net. The stage refuses any added, removed, moved or resized cell,
destroys the wires of the touched nets alone and reroutes them, checks
antennas and writes the level's views. A change of function also needs the
same change in the RTL, so that the equivalence check has a reference, and
the release that carries it rebuilds the base layers from the commit of the
release that set them (``make base-1-4``), since the changed RTL must never
be laid out anew. A metal change of either
level should raise the top's metal revision as well, so that software can
tell the dies apart.

Status register ``0x28`` reads the revision word (interface, Status
registers): the base-layer revision in bits 31:16 and the metal revision in
bits 7:0. Each metal revision bit is a buffer beside a tie-high and a
tie-low cell of its own (``u_revision.g_metal[i].u_metal_bit``).

Release 1.4.1 is the first such change. It keeps release 1.4's base layers
and adds bit 13, sticky ``overflow``, to the group status words
(interface, Status registers). Its change lists are ``eco/overflow_tile.txt``
and ``eco/overflow_top.txt`` (run ``metal_1_4_1``). The tile's change uses
32 spare gates of clusters 7, 8, 12, 13 and 14 and the flop of cluster 4,
which are no longer free: cluster 14 keeps only its flop, and clusters 7,
8, 12 and 13 keep one inverter and the ``xor2`` each (clusters 8 and 12
also their flops). A spare flop takes the clock of the leaf that it
joined after the tree, and in the tile only cluster 4's flop was on a leaf
of the tile's gated clock. The others are on leaves of the channels'
counter and queue gates, which run only when that channel's counters or
queue change, and the gated clock's leaves near them drive eight loads,
the kit's limit. A later change that needs a register in the tile must
take the leaf into account, for example through a gate's own enable. The top's change uses no
spare cell.

Release 1.5 keeps release 1.4.1's tile, its abstract and its views, and
lays the top out anew from its RTL with the reset repairs (specification,
Release 1.5: reset repairs). The top's spare clusters are new and all
free, and its GDS, abstract, netlists, parasitics and Liberty views are
new. Its pins keep their places and order.

Software tells the dies apart by ``0x28``:

.. list-table::
   :header-rows: 1

   * - ``0x28``
     - die
   * - ``0x0104_0000``
     - release 1.4: group word bit 13 reads zero
   * - ``0x0104_0001``
     - release 1.4.1: group word bit 13 is the sticky ``overflow`` bit
   * - ``0x0105_0000``
     - release 1.5: as release 1.4.1, with the reset repairs

A die without the bit reads zero there, so software that finds metal
revision 0 on base layers 1.4 must keep reading the eight counter words
to learn of an overflow.

Power
-----

``VDD`` and ``VSS`` are the only supply pins. The macros' array and
periphery supplies are joined to ``VDD`` inside the block. The figures below
are at the typical corner (1.2 V), with the activity of the bench's
``workload`` run (period 2.0 on all four groups) and of the memory test's
session in the ``memtest`` run (all four groups, every macro accessed in
every clock), from the sign-off command's power check of each
configuration (runs ``spares_layout_1`` and ``release_1_4``).

.. list-table:: Power at typical
   :header-rows: 1

   * - part
     - workload (mW)
     - memory test (mW)
   * - block, the top's run and four tiles
     - 195.0
     - 164.7
   * - tiles, each at its own run's figure
     - 4 x 21.98
     - 4 x 0.314
   * - 18 table macros, as the kit's model counts them
     - 51.0
     - 118.3
   * - the top's own cells
     - 56.1 (clock 13.6, registers 33.2, logic 9.3)
     - 45.2

The workload column is the block's figure for a chip's power budget, with
no correction: each table access is charged at the port that makes it, and
the tiles' entry registers and counters take the clock only when they
change. In the memory test column each tile counts at the figure of a tile
whose clock is stopped, as a session leaves it (``tg_tile_memtest``). Since
release 1.4 a test access raises the BIST port's enables alone, so the kit's
Liberty charges it once and the column needs no correction (release 1.3
counted each test access at both ports, 283.8 mW). The
typical Liberty views of the hand-off set carry the workload figure of
each level as the energy of a tclk cycle and the leakage, and the slow and
fast views carry timing only. The workload figure gives about 163 mA at
1.2 V.

The 3% static drop on each rail is shared as 1.5% inside a tile and 1.5% at
the top, because a tile's supply pins sit at whatever the top's grid
delivers. Each level's drop was found with an ideal supply on every one of
its supply pins, which for the top are the 59 straps above. The drop of the
chip's grid up to the straps is therefore outside these figures, and every
strap must be fed.

.. list-table:: Static IR drop at typical
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - workload
   * - tile
     - 1.5%
     - 0.09% (1.10 mV)
     - 0.08% (0.93 mV)
     - ``workload``
   * - tile
     - 1.5%
     - 0.02% (0.29 mV)
     - 0.03% (0.32 mV)
     - memory test, clock stopped
   * - top
     - 1.5%
     - 0.25% (2.94 mV)
     - 0.16% (1.93 mV)
     - ``workload``
   * - top
     - 1.5%
     - 0.21% (2.55 mV)
     - 0.14% (1.67 mV)
     - memory test
   * - block
     - 3%
     - 0.34% (4.04 mV)
     - 0.24% (2.86 mV)
     - the larger of each

Test
----

The block has full scan on 32 chains, with no lockup latches, because no
chain mixes clocks. In shift mode both clocks run at 25 MHz (40 ns), and
``test_mode`` and ``scan_en`` are high. ``test_mode`` holds every tile clock
gate open, holds each table macro's memory enable low and bypasses the reset
synchronizers. ``scan_en`` selects the scan input of every flop. The shift
constraints give the tester 12 ns of each 40 ns period at the scan inputs
and outputs.

The chains serve stuck-at patterns. After a pattern has shifted in,
``scan_en`` falls and both clocks stay low for at least one period. Then one
capture pulse is given on one clock only, tclk or lclk, at the same 40 ns
period, while the other clock stays low. ``scan_en`` rises again for the
next shift. ``test_mode`` stays high and both reset ports stay high
throughout. One clock a pattern keeps the capture of every crossing
between the two asynchronous domains settled (specification, Scan,
Capture). The capture mode's constraints (``tg_top.capture.sdc``) time
this cycle, and the sign-off of both levels checks it as it checks the
functional and the shift mode.

.. list-table:: Chains (placed top of release 1.2, run ``top_memtest_1``)
   :header-rows: 1

   * - chains
     - clock
     - flops in shift order
     - length
   * - ``6g`` to ``6g+5``
     - ``tclk``
     - a chain of tile ``g``, then the top's ``tclk`` flops in the strip
       above that tile
     - 651 to 652
   * - 24 to 28
     - ``lclk``
     - the top's ``lclk`` flops, mostly FIFO storage
     - 540 to 541
   * - 29 to 31
     - ``tclk``
     - the top's other ``tclk`` flops
     - 652

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The chains hold
20,306 flops. The longest chain shifts in about 26 us a pattern. The
memory test's flops are on the top's ``tclk`` chains like every other.

The scan description (``tg_top_scan_chains.txt``) is read line by line. A
``design`` line names the block, an ``enable`` line gives the scan enable
port and its shift value, and a ``constant`` line each port held while
shifting. A ``period_ns`` line gives the shift and capture period, a
``capture one_clock`` line the clocks of which one pulses in a capture
cycle, and a ``hold`` line each reset port with the value it keeps. A
``chain`` line gives a chain's number, scan input and output,
clock, active edge, length and whether the chain inverts from input to
output. A ``flop`` line gives the chain, the position (0 next to the scan
input), the instance as the netlists name it with ``/`` between the levels,
its cell and whether it holds the complement of the bit shifted in. The
script stops, and writes nothing, when a chain breaks or forks, when a flop
is on no chain or is met twice, when a tile chain is used other than once or
when a chain mixes clocks.

The table macros are not in the chains. In test mode they are disabled, so
their read data is unknown to a capture cycle and must be masked by the
pattern generator.

What the figures rest on
------------------------

- The timing models and the abstract are written by the router from the
  routed top. At the slow and fast corners the models were compared with
  flat timing of the routed block at every link, status and edge pin, and
  differ from it by at most 2.6 ps (``make check-models``, run
  ``top_memtest_1``; the check is described in run ``models_1``). They were
  not compared with a flat timing run of a chip.
- The models' setup and hold arcs include the 5% derates of our
  constraints, while their clock-to-output arcs leave them to the reader. A
  chip-level run with other derates therefore times the block's outputs
  with its own derates and its inputs with the block's.
- The top's sign-off times each tile by the tile's own timing view, and
  finds worst setup +0.048 ns and hold +0.038 ns. Our flat timing
  across both levels covers the tiles' insides at the slow and fast
  corners in all three modes, with worst setup +0.044 ns and hold
  +0.026 ns, and not at typical (both on release 1.2's layout, run
  ``top_memtest_1``). In capture mode the worst flat figures are setup
  +0.078 ns and hold +0.064 ns, both on paths that shift mode has too.
- The slow and fast parasitics are one nominal extraction with its
  capacitance scaled by 1.12 and 0.88.
- The table macros are the kit's, read through their Liberty views, whose
  fast corner is at -55 C while the cells' is at -40 C. DRC and LVS treat
  them as black boxes.
- Power takes its activity from a simulation without cell delays, so glitch
  power is left out, and each tile counts at the figure of its own run.
- IR drop is static. No dynamic drop or electromigration was checked.
- The edge-output rule rests on 2.7 ns of vernier setup and on ``s = 0``,
  which chip integration has still to give (Edge outputs).
- The earliest arrival at the edge pins (Edge outputs) comes from the flat
  side of the models check, which drives the clock pin with no slew. The
  flat timing with sg13g2_buf_2 at the clock pin reports only the latest
  arrival of each edge pin.
- The scan description is traced from the routed DEFs and agrees flop for
  flop with the chain reports that the flow writes when it stitches the
  chains. No pattern generator has read it yet.

Against release 1.1 the ports, the port budgets and the set of hand-off
files are unchanged, and the function gains the memory test (Memory test,
and the interface document's MEMTEST packet and status registers 0x25 to
0x27). The tiles are release 1.1's, byte for byte. The strip is 36 um
taller and the die 34.02 um taller, so the north-edge pins are 34.02 um
higher, and the scan inputs and outputs of chains 24 to 31 and
``test_mode`` 17.22 um higher; the tile row, the edge outputs, the other
scan pins and the ``tclk`` and ``tclk_rst_n`` pins stay where they were,
and one VDD strap is added at the top. The second offset macro of each pair is now the first's mirror image
rather than turned by 180 degrees, which the abstract does not show. The
top has 292 more flops, so every chain is new and patterns must be
generated from the new scan description.
