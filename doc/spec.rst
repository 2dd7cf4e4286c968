dombra-TG edge timing generator
===============================

dombra-TG is the digital core of a tester timing ASIC on IHP SG13G2. It takes
four vector streams from a pattern sequencer, looks up each vector's timing
set and releases edge events to 32 vernier delay lines that abut its south
edge. Four identical hardened tiles (``tg_tile``, instances ``u_tile0`` to
``u_tile3`` from west to east) each run one channel group. The top
(``tg_top``) holds the four link FIFOs, the 18 table macros along the north
edge, the clock trunk and the status logic. The block closes at 150 MHz at
the slow corner (slow_1p08V_125C).

Ports, packet encoding and the status map are in the interface document
(doc/interface.rst). This document gives the behaviour at the clock level,
the partition between tile and top, and the physical plan.

Clocks and numbering
--------------------

``tclk`` runs at 150 MHz (6.666 ns) and ``lclk`` at 75 MHz (13.333 ns). The
two are asynchronous. The rules and figures of this specification, the
interface document and the integration notes hold with tclk at least twice
as fast as lclk, as at these rates, and a figure in ns is at these rates.

Clock ``t`` is the tclk cycle that begins at rising edge ``t``. A register
written "in clock ``t``" holds its new value from edge ``t+1``. An output is
"high in clock ``t``" when it changes at edge ``t`` and the next edge samples
it.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - offset
     - unsigned Q4.12, 16 bits
     - 0 to 15.99976 clocks
   * - period
     - unsigned Q8.16, 24 bits
     - 2.0 to below 256 clocks
   * - phase
     - unsigned Q8.16, 24 bits, wraps modulo 256 clocks
     -
   * - edge time
     - unsigned Q5.16, 21 bits
     - below 17 clocks
   * - coarse count
     - 5 bits
     - 0 to 17
   * - fine code
     - 10 bits, units of 1/1024 clock
     - 0 to 1023

Burst timing
------------

A burst is a run of vectors of one group between two config packets. The
phase of vector 0 is zero. The phase of vector ``n+1`` is the phase of vector
``n`` plus the period of vector ``n``'s timing set. Vector ``n`` starts at
clock ``S(n)``, the integer part of its phase, counted from the burst's first
clock ``T0``. Because the period is at least 2.0, ``S(n+1) - S(n)`` is at
least 2, and a group starts at most one vector every second clock. The phase
and the tile's clock counter both wrap modulo 256. A period is below 256, so
the wrap is exact and no drift can build up. The model uses unbounded
integers and gives the same starts.

Edge rule
---------

For each enabled edge of vector ``n`` the edge time is the start fraction
plus the offset, both in units of 2^-16 clock::

    sum    = phase(n)[15:0] + (offset << 4)          21 bits, below 17.0
    r      = sum + 32                                 half-up rounding at 2^-11
    coarse = r[20:16]
    fine   = r[15:6]

A start fraction of ``0xFFE0`` with offset zero gives coarse 1 and fine 0.
The largest sum (``0xFFFF`` plus offset ``0xFFFF``) gives coarse 17 and
fine 0.

An edge of type ``e`` on local channel ``c`` exists when bit ``e`` of the
channel's control nibble, bit ``c`` of mode register 0 (channel enable) and
bit ``e`` of mode register 1 (edge type enable) are all set. It reaches the
pins in clock::

    P = T0 + S(n) + coarse + L,     L = 10

``L`` is the fixed latency from the clock in which a vector is popped to an
offset-zero edge at the pins. The workload run asserts ``P - T0 - S(n) -
coarse = 10`` for every edge.

Event queue
-----------

Each channel has 12 entries. An entry holds the release clock modulo 32, the
fine code, the edge type and a valid bit. A queued edge releases at most 18
clocks after its insertion, so five bits compare exactly. ``Q(t)`` is the
set of entries at the start of clock ``t``.

- Insertion. All edges of vector ``n``, on every channel and of both channel
  parities, are inserted in the same clock ``I(n) = T0 + S(n) + 8``. The
  even channels' queues write their entries in ``I - 1`` with the same
  outcome (see Area).
- Release. An edge reaches the pins in clock ``P``. Its entry releases it in
  clock ``R = P - 1``, so the release clock is at least ``I(n) + 1``. In each
  clock at most one entry of each edge type matches, so a channel releases up
  to four edges a clock.
- Lifetime. An edge occupies its entry in ``Q(I+1)`` to ``Q(R)``. An entry
  released in clock ``t`` is still taken for an insertion in clock ``t`` and
  is free for an insertion in clock ``t+1``.
- Collision. Each new edge is first compared with ``Q(I)``. If an entry holds
  the same edge type and the same release clock, the new edge overwrites that
  entry's fine code in place, takes no new entry, and the collision counter
  counts one.
- Allocation. The new edges that did not collide take free entries of
  ``Q(I)`` in edge type order, lowest first. Each one that finds no free
  entry is dropped and the overflow counter counts one.
- Counters are per channel, 16 bits each, saturate at ``0xFFFF``, and can
  count up to four in one clock.

At period 2.0 twelve entries hold the edges of about three vectors, so
overflow is a normal event there and is part of the bit-exact comparison.

Group states
------------

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - left when
   * - IDLE
     - config packets at the FIFO head are executed
     - the first vector and its period are in the tile's prefetch queue
       (to ARMED)
   * - ARMED
     - the group waits for burst sync
     - burst sync (to RUN), an lclk reset (to DRAIN)
   * - RUN
     - vectors are popped at their start clocks
     - vector ``k`` is not in the prefetch queue at clock ``T0 + S(k) - 1``
       (to DRAIN), an lclk reset (to DRAIN)
   * - DRAIN
     - queued edges are released, nothing is popped
     - at least nine clocks since the last pop, every queue empty and no edge
       in the output registers (to IDLE, or to DISCARD after an underrun)
   * - DISCARD
     - every vector that reaches the prefetch queue is dropped
     - the queue is empty and a config packet is at the FIFO head with no
       read in flight (to IDLE), an lclk reset (to IDLE)

The test at ``T0 + S(k) - 1`` (``K = 1``) decides how the burst ends. If the
queue is empty and the next word in the stream is a config packet at the FIFO
head, the burst has ended normally. Otherwise the vector is late: the burst
ends as an underrun and the group sets sticky ``underrun``. A sequencer ends
every burst with a config packet (NOP will do). After an underrun the group
discards every vector up to that config packet, so the tail of a failed
burst never drives the pins.

``armed`` in the group status word is high in ARMED. ``status_busy`` is high
in RUN, DRAIN and DISCARD. A sequencer sends ``sync_start`` once every group
of the burst reads armed. A vector accepted into the empty FIFO of an IDLE
group arms it within 32 tclk clocks.

Burst sync
----------

``sync_start`` is registered on lclk. Let ``A`` be the lclk rising edge that
first samples it high after it was low, and ``E1`` the first tclk rising edge
after ``A``. The burst's first clock is ``T0 = E1 + 5`` in every ARMED
group. A sync that finds a group in any other state has no effect on it.
``sync_start`` must stay high and then low for at least one lclk clock and two
tclk clocks each.

Period prefetch
---------------

The top reads the period of each vector from the period macro before the
vector is popped, and the tile keeps up to four vectors with their periods.
The prefetch never reads past a config packet. A config packet is executed
only when the group is IDLE, its prefetch queue is empty and no period read
is in flight, so a configure-then-run sequence always uses the new period. A
table word below 2.0, which can only come from a word that was never
written or that a memory test left, is used as 2.0 and sets sticky ``period_clamped``. The period is
bits 23:0 of the macro word and bits 31:24 are ignored, so a word is below
2.0 when bits 23:17 are zero. The clamp acts on every vector that reads such
a word and leaves the word as it is.

Each vector that the prefetch takes from the link FIFO is read exactly once
from its group's period macro, in the group's slot. When the pop is in clock
``p``, the macro takes the read at rising edge ``p+2``, at address ``{group
parity, set}``, with ``A_MEN`` and ``A_REN`` high and ``A_WEN`` low. A vector
that is later discarded, or dropped by a reset after its read, has still
been read once, and a vector that a reset clears from the FIFO is never
read. A period write raises ``A_MEN`` and ``A_WEN`` with ``A_REN`` low, so the
macro's write-through is never used. Apart from the memory test, nothing
else enables a period macro.

At period 2.0 a popped entry is replaced only after ten clocks: the
``pf_taken`` pulse and its register at the top, the wait for the group's
slot, the macro access, the capture register, the ``pf`` register and the
tile's input register. Four entries in the tile alone would therefore let
the sibling group that waits for its slot fall one clock late. The top keeps
a fifth vector with its period in a held register and pushes it as soon as
the tile has room, so up to five vectors are read ahead in all and the
waiting group keeps one clock of margin.

Resets
------

Both resets are active low and need both clocks running. A reset pulse is at
least 8 tclk clocks and 4 lclk clocks long (53.3 ns at 150 and 75 MHz).

Each domain takes a reset through a two-stage synchronizer, so that every
register of the domain enters and leaves reset on a clock edge of its own
domain. An asynchronous reset edge can then never change a FIFO word, a
pointer or a macro input inside another register's setup window. The link
FIFOs are cleared in a fixed order. The tclk side stops popping and writing
tables and clears its read pointers first. The FIFO read sides and the
period prefetch enter and leave reset one tclk clock after the rest of the
tclk domain, for either reset, so a group's control sees an lclk reset in
the same clock as its cleared ``pf_end``. The lclk side clears its write
pointers only once it sees the read side in reset.

``link_ready`` falls with either reset pin through logic, ahead of the
synchronizers. The path is timed so that every lclk edge 13.333 ns or more
after the fall sees it low at the sequencer, within the port's output
budget, and neither side of a FIFO is in reset before then. A word that an
earlier edge still transfers is discarded with the FIFO's contents and never
reaches a group. After both pins rise, ``link_ready`` stays low until the
tclk side has left reset and the lclk side has seen it, which takes at most
8 lclk clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``tclk_rst_n`` alone
     - Every group goes to IDLE. Prefetch, event queues, output registers,
       counters, sticky bits and mode registers are cleared. Both sides of
       every link FIFO are cleared and ``link_ready`` is low until both sides
       have left reset. The tables keep their contents, and a table write is
       done completely or not at all. Macros under a memory test are the
       exception (Memory test).
   * - ``lclk_rst_n`` alone
     - Both sides of every link FIFO and the prefetch are cleared. An ARMED or
       RUN burst ends as an underrun would, with sticky ``link_reset`` (not
       ``underrun``) and no discard, and vectors already popped still produce
       their edges. A burst whose normal end came first sets neither bit. The
       reset also cancels the DISCARD that an underrun's DRAIN would lead to,
       and the group goes to IDLE. A DISCARD state ends. Counting the first
       tclk edge after the pin falls as edge 1, the read side and the
       prefetch are cleared at edge 3, the group pops no vector from clock 4
       on, and an ARMED, RUN or DISCARD group changes state at edge 5. All
       three come a clock later where the synchronizer takes the pin late.
       Counters, sticky bits, mode registers and tables are kept. A status
       read in progress is abandoned.

In test mode every reset synchronizer passes its reset port straight
through, and the read sides and the prefetch take the reset without the
extra clock, so shifting never resets a chain.

A tile sees an lclk reset as ``link_rst``, high for at least 7 tclk clocks:
a pulse of 8 tclk periods whose ends both meet tclk edges leaves 7 clean
samples after the synchronizer. The one exception is the tail of an lclk
reset that outlasts a tclk reset. Such a tail rises at the first tclk edge
after the tile's ``rst_n`` and may last a single clock. It does no harm,
because the prefetch is still in reset and the tile has no vector to pop.
The group control takes ``link_rst`` through a register on the tile's clock,
so its own link reset lasts at least two of its clocks, or one clock with
the prefetch queue empty (run ``mutants_3``).

Clock gating
------------

Each tile has a clock gate at the root of its tree. Its enable is high when
the group is not IDLE, when its prefetch queue is not empty, or when the top
raises the tile's wake signal (FIFO not empty, period read in flight, burst
sync or config command pending, status read pending, either reset). In test
mode the gate is open.

Each event queue has a second gate for the data registers of its 12
entries. It stands beside the root gate on the free-running clock, and its
enable is the root gate's enable and an edge arriving at the queue in that
clock, so it passes a subset of the root gate's edges. Each channel's
counters have a gate of the same kind, enabled by the root gate's enable
and a pending event, a clear or the reset. ``entry_valid``, the event registers and
the output registers stay on the root's clock, and no gate stands in the
clock path of an output register but the root gate. In test mode these
gates are open too.

The top registers wake from its reasons, and the tile registers it once more
on the free-running clock ahead of the gate. A reason that holds in clock
``t`` therefore opens the gate for rising edge ``t+3``. With the group IDLE
and its prefetch queue empty, the tile's clock stops three clocks after the
last reason ends: when clock ``t`` holds the last reason, ``t+3`` is the
clock's last rising edge. The terms inside the tile act on the next edge, so
a busy group never loses one.

The clock runs again before any access that a reason leads to:

- A word written into an empty FIFO is a reason from the clock in which the
  pointer synchronizer shows it. The decoder executes a packet only after
  wake has been high for three clocks, and the prefetch raises ``pf_valid``
  for a vector five clocks after the reason at the earliest.
- A burst sync is pending in clocks ``E1+2`` and ``E1+3``, so an idle tile's
  clock rises at ``E1+5`` and ``E1+6``. ``burst_start`` is high in clock
  ``E1+4`` and is registered at ``E1+5``.
- A status read is pending for eight clocks, from the clock after the
  request is seen in tclk through the clock of the snapshot. The tile's clock
  rises from the third clock after the read becomes pending, which leaves
  the select and status word registers time to load.

Partition
---------

The tile holds group control (state, phase accumulator, clock counter), the
four-entry prefetch queue, the edge adders, the event queues, the counters,
the mode registers and the output registers. The top holds the link FIFOs,
the prefetch reader, the packet decoder, the table macros with their read
and write paths, the status handshake, burst sync, the reset synchronizers
and the wake logic. Every tile port except clock, resets, ``test_mode`` and
``scan_en`` is registered inside the tile.

Tile ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tclk``
     - in
     - 1
     - ungated tclk
   * - ``rst_n``
     - in
     - 1
     - tclk reset, asserted and released on tclk by the top
   * - ``link_rst``
     - in
     - 1
     - the lclk reset as seen in tclk, high while in reset
   * - ``wake``
     - in
     - 1
     - the top needs the tile's clock
   * - ``pf_valid``
     - in
     - 1
     - push one vector into the prefetch queue
   * - ``pf_set``
     - in
     - 7
     - its timing set
   * - ``pf_control``
     - in
     - ``4*CHANNELS``
     - its control nibbles
   * - ``pf_period``
     - in
     - 24
     - its period, already clamped
   * - ``pf_end``
     - in
     - 1
     - a config packet is at the FIFO head and no read is in flight; never
       high before the last pushed vector is in the queue
   * - ``pf_taken``
     - out
     - 1
     - one entry left the prefetch queue (pop or discard)
   * - ``burst_start``
     - in
     - 1
     - burst sync pulse; ``T0`` is the clock after the tile registers it
   * - ``rd_valid``
     - out
     - 1
     - offset read of a popped vector, high in clock ``S+1``
   * - ``rd_set``
     - out
     - 7
     - its timing set
   * - ``offset_data``
     - in
     - ``64*((CHANNELS+1)/2)``
     - even channels' words in clock ``S+5``, odd channels' words in ``S+6``
   * - ``cfg_valid``
     - in
     - 1
     - mode write or clear, one clock
   * - ``cfg_op``
     - in
     - 2
     - 0 mode register 0, 1 mode register 1, 2 clear
   * - ``cfg_data``
     - in
     - 8
     - the value, or for clear bit 0 counters and bit 1 sticky bits
   * - ``status_sel``
     - in
     - 4
     - 0 to 7 counters of that local channel, 8 group word
   * - ``status_word``
     - out
     - 32
     - selected word, registered
   * - ``state``
     - out
     - 3
     - group state
   * - ``busy``
     - out
     - 1
     - RUN, DRAIN or DISCARD
   * - ``sticky``
     - out
     - 2
     - bit 0 ``underrun``, bit 1 ``link_reset``
   * - ``edge_valid``, ``edge_fine``
     - out
     - ``4*CHANNELS``, ``40*CHANNELS``
     - edge outputs of the group
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 1, 1, 6, 6
     - test

Pipeline
~~~~~~~~

Clock numbers count from the pop clock ``S`` of one vector.

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - work
   * - S
     - tile
     - pop, phase and next start, ``rd_valid`` and ``rd_set`` registered
   * - S+1
     - top
     - read request registered in the group's slice
   * - S+2
     - top
     - even offset address ``{0, set}`` registered beside the macros
   * - S+3
     - top
     - even read clocked into the macros, odd address registered
   * - S+4
     - top
     - even words captured at the macro pins, odd read clocked
   * - S+5
     - tile
     - even words registered at the tile's north edge, straight from the
       capture registers, odd words captured
   * - S+6
     - tile
     - even adders, odd words registered at the north edge
   * - S+7
     - tile
     - odd adders, even channels' queues written (see Area, Why the early
       write is exact)
   * - S+8
     - tile
     - insertion: collision and allocation of the odd channels, counters
   * - S+9 and later
     - tile
     - release match, output registers
   * - S+10
     - tile
     - offset-zero edges with coarse 0 at the pins

Memories
--------

All SRAMs sit behind one wrapper per macro type. ``A_DLY`` is tied high,
and in test mode the memory enable is held low. The BIST pins serve the
memory test (Memory test).

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - count
     - word
     - address
   * - offsets
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``(CHANNELS+1)/2`` per group, 16 in all
     - offset of type ``e`` in bits ``16e+15 : 16e``
     - ``{channel parity, set}``; macro ``m`` serves channels ``2m`` and ``2m+1``
   * - periods
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2, for groups 0 and 1 and for groups 2 and 3
     - period in bits 23:0, bits 31:24 written zero
     - ``{group parity, set}``

A table write touches one offset (its 16-bit lane by bit mask) or one period.
Each offset macro is fed by a compact write bus (16 data bits, 4 lane
enables, 8 address bits and the enables) that is expanded to the 64-bit data
and mask pins beside the macro, so any hold delay goes on the compact nets.
No falling-edge registers are used; if they are ever added at the macro
inputs, they must stand at the scan-in end of their chains, ahead of every
rising-edge flop.

Memory test
-----------

The 18 table macros have a built-in memory test that the sequencer starts
with a config packet and reads back through the status registers. It runs
at tclk, one access per clock in every tested macro, in the functional mode,
through each macro's BIST port. It needs no new port, and the port list, pin
order and abstract stay those of release 1.1. The tile takes no part in it.

Starting a test
~~~~~~~~~~~~~~~

A MEMTEST packet (opcode 5) carries a group mask ``M`` in its data bits 3:0.
Every group of ``M`` must receive its own MEMTEST packet with the same mask.
A group executes the packet like any other config packet, only in IDLE with
its prefetch queue empty, so a packet behind a burst ends the burst and runs
after DRAIN. From then on the group holds its FIFO: neither the decoder nor
the prefetch takes a word until the session that it asked for has ended, so
vectors behind the packet wait. A packet whose mask does not hold its own
group sets sticky ``bad_opcode`` and does nothing else.

A session for mask ``M`` starts once every group of ``M`` holds a request
with mask ``M`` and no other session runs. When two masks are complete in
the same clock, the one that holds the lowest group starts first. The other
waits until the session ends. A session tests:

- the offset macros of every group of ``M``,
- period macro ``k`` only when both groups ``2k`` and ``2k+1`` are in ``M``.

So a test disturbs no group that did not ask for it, and a macro that two
groups share is tested only when both have asked. A group whose partners
never send their packets waits, with its FIFO held, until an lclk reset
cancels its request.

Algorithm
~~~~~~~~~

Every tested macro sees the same sequence. ``N`` is 256 words. A data
background is a word pattern ``D``. Background 0 is all zeros, and in
background ``b`` (1 to 6) bit ``i`` of the word is bit ``b-1`` of ``i``, so
background 1 is ``0xAAAA...`` and background 6 is ``0xFFFFFFFF00000000``.
The period macros see the low 32 bits, so their background 6 equals
background 0. "w0" writes ``D``, "w1" writes its complement, "r0" and "r1"
read and expect ``D`` or its complement, and every write uses the full bit
mask. ⇑ counts addresses up from 0 and ⇓ down from 255. With each of the
seven backgrounds in turn the test runs March C-::

    ⇑(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇑(r0)

which is 10N accesses. The two operations of an element go to the same
address in two clocks, read first. The mask part then writes zeros and runs
eight elements of two operations each, a write under a bit mask followed by
a read of the same word. "Even" masks the odd bits out and writes the even
ones, and "odd" the reverse.

.. list-table:: Mask elements
   :header-rows: 1

   * - element
     - write
     - mask writes
     - read expects
   * - M0
     - zeros
     - all bits
     - (no read)
   * - M1
     - ones
     - even bits
     - even bits one
   * - M2
     - ones
     - odd bits
     - ones
   * - M3
     - zeros
     - even bits
     - odd bits one
   * - M4
     - zeros
     - odd bits
     - zeros
   * - M5
     - ones
     - odd bits
     - odd bits one
   * - M6
     - ones
     - even bits
     - ones
   * - M7
     - zeros
     - odd bits
     - even bits one
   * - M8
     - zeros
     - even bits
     - zeros

Every bit is so written to one and to zero under the mask, and keeps a
zero and a one while masked. A session makes 7 x 10N + 17N = 22,272
accesses in each tested macro. Each element starts after two clocks with no
access, and its data and mask reach the pins with its first access.

.. list-table:: Fault classes and the elements that find them
   :header-rows: 1

   * - fault
     - found by
   * - stuck-at 0 or 1 in a cell
     - r1 of ⇑(r1,w0) or r0 of ⇑(r0,w1), background 0
   * - transition fault (a cell that fails to rise or to fall)
     - ⇑(r1,w0) after the w1 of ⇑(r0,w1), and ⇓(r0,w1) after the w0 of
       ⇑(r1,w0)
   * - address decoder fault (an address that reaches no word, several
       words, or a word that another address also reaches)
     - the four middle elements, in both address orders
   * - coupling between words (inversion, idempotent and state coupling)
     - the four middle elements: every pair of words sees each transition
       of the lower word before and after the higher one is read
   * - coupling between bits of one word
     - March C- under the backgrounds: bits ``i`` and ``j`` differ in some
       bit ``k`` of their indices, so background ``k+1`` writes them
       opposite values and moves them in opposite directions
   * - write mask (a masked bit that is written, an unmasked bit that is not)
     - M1 to M8
   * - a read that returns the wrong word or bits
     - every read

The test does not look for data retention faults, since it has no pause,
and does not test the macro's functional data and mask pins (``A_DIN``,
``A_BM``) or the functional side of its input multiplexer, which the BIST
port bypasses. Scan tests their drivers but cannot observe the pins. Two
bits of the same parity are only ever written together, so a coupling
between them is found only where it overrides that write.

Datapath
~~~~~~~~

One controller in the strip sequences the sessions and broadcasts each
clock's operation to the macro row. Its output register feeds a stage
register in each group's slice, near its macros, and one beside the period
stack, and those feed the registers at the macro pins. Each field keeps its
place in the pipeline, so the order of operations at the pins is that of
the controller.

- The read, write and address of a BIST access come from the macro's own
  input registers, the same registers that serve table reads and writes.
  While ``A_BIST_EN`` is high they drive ``A_BIST_MEN``, ``A_BIST_WEN`` and
  ``A_BIST_REN`` and hold ``A_MEN``, ``A_WEN`` and ``A_REN`` low, and while
  it is low the other way round, so that every access is charged to the one
  port that makes it (Power). ``A_ADDR`` and ``A_BIST_ADDR`` share the
  address.
  ``A_BIST_DIN``, ``A_BIST_BM`` and ``A_BIST_EN`` come from the test
  logic.
- The two offset macros of a channel stand mirrored (Floorplan), each pin
  level with the same pin of the other, so they share one set of pattern
  registers (background, invert and mask) and one decoder of the data word
  and bit mask, whose nets cross the channel straight. The two period
  macros are stacked and each has its own. ``A_BIST_CLK``
  is tclk, the same net as ``A_CLK``, since the macro's Liberty times
  ``A_DOUT`` from ``A_CLK`` only.
- The read data is captured at the pins by the capture register that also
  serves table reads (all 32 bits for a period macro), and checked in the
  next clock, beside the macro. Every word that an element reads is its
  data pattern or the complement on all even and on all odd bits, so the
  check is the read word XOR the data pattern, which must be all zeros or
  all ones on the even bits and likewise on the odd bits. The element's
  data pattern is still at the pattern registers then, because the next
  element's comes only after two clocks without access. A mismatch sets the
  macro's fail flag. No read data crosses the strip, only 18 fail flags.
  The fail flags have no reset: a session clears its macros' flags in clock
  ``s+3``, and a flag counts in register ``0x26`` only once it has been
  cleared, so a tclk reset empties ``0x26`` all the same.

``A_BIST_EN`` comes from a register beside each macro, so a period macro
that is not tested keeps its functional port while the other is tested. It
rises three clocks before a session's first access and falls two clocks
after its last, so it never changes at or one clock before an access. The
macro's Liberty gives ``A_BIST_EN`` no timing arc and a load of 3.9 fF, so
its timing rests on these margins and not on a timing check. The Liberty
also gives the read through the BIST port no arc of its own: we take its
clock-to-output to be that of ``A_CLK``, which the shared clock net makes
the figure the timing checks use. The data and
mask registers change only at the edge that ends the second clock without
access, so ``A_BIST_DIN`` and ``A_BIST_BM`` never change at an edge at which
the macro writes. The constraints take
the hold check on those pins back by one clock for that reason, and a
testbench assertion at every macro checks the rule in every run of the
probe bench.

Size
~~~~

At synthesis the test adds about 54,000 um2 of cells to the top: the
1,088 exclusive-ORs of the compares, a data decoder for each channel and
for each period macro, the four reduction trees of each compare and 292
flops, of which the controller holds 110. Routed, the top grew by
70,000 um2, and the strip by 36 um to keep the top at 62% of its rows (run
``top_memtest_1``).

Clocks of a session
~~~~~~~~~~~~~~~~~~~

Let ``x`` be the clock in which the last MEMTEST packet of the mask is
popped. The request is registered in the slice and then in the controller,
and the session starts in clock ``s = x + 2``.

.. list-table::
   :header-rows: 1

   * - clock
     - at the macro pins and the status registers
   * - ``s+1``
     - register ``0x25`` shows the session running, and the tested bits of
       its macros are clear
   * - ``s+3``
     - ``A_BIST_EN`` rises and the tested macros' fail bits are cleared
   * - ``s+6``
     - first access of the first element
   * - ``s+22,377``
     - last access (the read of M8 at address 255)
   * - ``s+22,379``
     - ``A_BIST_EN`` falls
   * - ``s+22,380``
     - every fail flag final, the groups' done bits and tested flags set,
       their session counts one up, requests cleared
   * - ``s+22,381``
     - the groups release their FIFOs: a vector at the head may be taken in
       this clock, a config packet once the group's wake has been high for
       three clocks (Clock gating)

A session therefore holds its groups for 22,383 clocks after the last
packet (149.2 us at 150 MHz). An access at the pins is the clock whose
closing edge the macro samples it at, and between two elements the
pins see two clocks without access. A group's first table access after a session
comes at least two clocks after ``A_BIST_EN`` has fallen.

Tables after a test
~~~~~~~~~~~~~~~~~~~

A session that passes leaves every word of every tested macro zero: every
offset of its groups is 0 and every period of a tested period macro is 0,
which reads as below 2.0, so a vector that used it would run at period 2.0
with sticky ``period_clamped``. After a failing session the contents are
unknown. The sequencer must write every offset and period that the next
burst uses before that burst. Vectors that waited behind the MEMTEST
packet run with whatever the tables hold, so a sequencer sends the table
writes ahead of them. An offset macro that a session did not test, and a
period macro whose partner group did not ask, keep their contents.

Results
~~~~~~~

Status register ``0x25`` shows the session state, which groups are held
or done and how many sessions each group has finished, ``0x26`` the macros
whose last test failed and ``0x27`` the macros whose last test has ended
(interface, Status registers). A macro passed its last test when its
tested bit is set and its fail bit clear. A macro's tested bit is cleared
in clock ``s+1`` and its fail bit in ``s+3`` of a session that tests it.
``status_alert`` does not include the fail bits.

A sequencer reads a group's session count before it sends the MEMTEST
packets and polls ``0x25`` until the count has changed. The done bit alone
cannot tell a new session from the last one while the packet is still on
its way through the FIFO. Every group of a mask must get the same mask, and
a MEMTEST packet must not wait behind vectors whose burst sync needs
another group of the same mask to arm, since that group would wait for the
session and the session for the packet.

Resets, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``tclk_rst_n`` during a session
     - The session stops at once, with every request, done, fail and tested
       bit cleared. The enables fall with the reset and ``A_BIST_EN`` two
       clocks later, so no access is cut short. The tested macros' contents are unknown.
   * - ``lclk_rst_n`` during a session
     - The session runs to its end with its results. Its groups' FIFOs are
       cleared as for any lclk reset, and the groups stay held until the
       session ends, since only a tclk reset or the session's end clears
       the hold.
   * - ``lclk_rst_n`` while a request waits for its partners
     - An lclk reset cancels every request whose session has not started,
       one that waits for another mask's session too. The group's hold ends,
       with no done bit.
       A request that reaches the controller while the reset is seen in
       tclk is cancelled in the next clock, and no session starts then.
   * - status read during a session
     - Served as at any other time, with the bits of that clock.
   * - ``test_mode`` high
     - No session starts, every macro's ``A_MEN`` and ``A_BIST_EN`` are low,
       and every flop of the test logic is on a scan chain.

The test logic and the macros run on the top's tclk, which has no clock
gate, so a tile's clock gate plays no part. A group held by a request keeps
its tile IDLE, and words that wait behind the MEMTEST packet do not wake
the tile, so its clock stops as for any idle group. While a tile's clock
runs for another reason, its north-edge registers load the test's read
words, which it ignores.

Sizes
-----

Every figure in this section is an estimate, made from the pipeline and the
queue sizes above before the first synthesis. Release 1.1 dropped the even
wait registers and the strip registers that the tables count (Area). We count each flop as the
kit's scan flop (sg13g2_sdfrbpq_1, 63.5 um2), because every flop is swapped
for one after the floorplan. Other cells are counted by bit slice at about
10.5 um2 each, which lies between a NAND2 (7.3 um2) and a MUX2 (18.1 um2). The
FIFOs' multiplexers are counted as MUX2.

The method is that of The Influence of Hardware Mapping on High-Level
Synthesis (Section 4.5.1). Instance area is the control logic plus, for each
register, adder and multiplexer, the area of one bit slice times its width.
The same report (Section 4.5.2) ties the total area as much to the number of
global buses as to the instance area. Our global buses are the four 256-bit
offset buses and the four links, and they get channels and a strip of their
own.

Statistical Area and Delay Models of Function Modules (in its experiment
section) gives the shape of the adder terms. Ripple structures grow linearly
with the width, and parallel-prefix adders add an n log n term. The phase
adder and the 16 edge adders must close in one clock, so we count them as
prefix adders, at about 90 cells for 16 bits. The counters and the 8-bit
release-clock adders are counted as ripple structures.

Practical Experiences with Standard-Cell Based Datapath Design Tools
(Sections 3 and 4) found that placing datapath slices by rule saves routing
area but is no faster than synthesis with ordinary placement. We place
ordinarily and only guide each channel's slice to stand above its own output
pins, so the utilization targets must leave room for ordinary routing.

Tile
~~~~

.. list-table:: Tile flops at CHANNELS = 8 (estimate)
   :header-rows: 1

   * - registers
     - size
     - flops
   * - event queues
     - 8 channels of 12 entries, 21 bits each
     - 2,016
   * - collision and overflow counters
     - 8 channels, two of 16 bits
     - 256
   * - output registers
     - 32 edges, valid and 10-bit fine code
     - 352
   * - offset words at the north edge
     - 256 bits, even words and then odd words
     - 256
   * - edge sums
     - adder output and even wait register, 16 edges of 16 bits
     - 512
   * - prefetch queue
     - 4 entries of set, control and period (63 bits)
     - 252
   * - vector pipeline from pop to insertion
     - start fraction to the adders, start clock and 32 edge enables to
       insertion
     - about 420
   * - group control, mode and status registers, registered ports
     -
     - about 200
   * - total
     -
     - about 4,300

.. list-table:: Tile cells at CHANNELS = 8 (estimate)
   :header-rows: 1

   * - logic
     - cells
   * - flops
     - 4,300
   * - event queues (compare, allocation, entry write, release select),
       8 times about 1,650
     - 13,200
   * - counters, 16 times about 60
     - 1,000
   * - edge adders with rounding, 16 times about 90
     - 1,400
   * - release-clock adders, 16 times about 30
     - 500
   * - phase adder, group control, status select
     - 1,000
   * - clock tree, fan-out and hold buffers, about 10%
     - 1,800
   * - total
     - about 23,200

The event queues hold about half of the flops and, with their compare,
allocation and release logic, two thirds of the cells. The tile comes to
about 23,000 cells against the budget of 25,000. Its cell area is about
0.47 mm2 (4,300 flops at 63.5 um2 and 18,900 other cells at about 10.5 um2).
At 68% that needs 0.69 mm2, so the planned tile of 632 x 1108 um (0.70 mm2)
has almost no spare area at this estimate.

Top
~~~

.. list-table:: Top flops at CHANNELS = 8 (estimate)
   :header-rows: 1

   * - registers
     - clock
     - flops
   * - link FIFO storage, 4 FIFOs of 16 words of 40 bits
     - lclk
     - 2,560
   * - FIFO write pointers and their synchronizers
     - lclk
     - 80
   * - status, ``sync_start`` and reset registers
     - lclk
     - about 65
   * - capture registers at the macro pins, 16 macros of 64 bits
     - tclk
     - 1,024
   * - offset registers in the strip, 4 groups of 256 bits
     - tclk
     - 1,024
   * - prefetch readers (vectors in flight, period capture, push
       registers)
     - tclk
     - about 1,000
   * - compact write buses and read addresses of the 8 offset channels
     - tclk
     - about 390
   * - period macro ports
     - tclk
     - about 120
   * - decoders, FIFO read sides, status, burst sync, wake
     - tclk
     - about 520
   * - total
     -
     - about 6,800 (2,700 on lclk, 4,100 on tclk)

The top's own logic comes to about 16,800 cells, well under its budget of
24,000, but its area is mostly flops. We expect about 0.43 mm2 of flops,
0.09 mm2 of FIFO multiplexers (a hold multiplexer on each storage bit and a
16-to-1 read multiplexer on each output bit, 4,960 MUX2 in all) and 0.05 mm2
of other logic, so 0.57 mm2 in all. The 18 macros add 1.59 mm2
(16 x 0.0932 mm2 and 2 x 0.0495 mm2).

Where these cells stand matters more than their total. The channels take
the capture registers, the address and write-bus registers and the hold
delays, about 0.10 mm2 on 0.38 mm2 of channel, so they stay near 27% and keep
their tracks for routing. Everything else, about 0.46 mm2, belongs in the
strip. A strip of 225 um over the usable width of 2,590 um holds 0.36 mm2 at
62%, so at this estimate the strip is about 0.10 mm2 short. Two measures
close most of the gap:

- FIFO storage written through one clock gate per entry instead of a hold
  multiplexer per bit saves about 0.05 mm2.
- The end gaps (2 x 40 x 784 um) can take the storage of the two outer
  groups' FIFOs next to their link pins.

With both, the strip needs about 235 um, and with neither about 290 um. The
outline is fixed at RTL freeze from the measured area, and a taller strip
raises the die by the same amount.

Block
~~~~~

The block has about 24,000 flops (4 x 4,300 and 6,800) and, at this estimate,
about 110,000 cells, against the budget of 124,000 and the locked ceilings
of 50,000 per tile and 48,000 at the top. The measured counts follow.

Measured size and CHANNELS
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the tile gave 28,831 cells (28,385 without buffers
and ties) and 4,302 registers at ``CHANNELS = 8``, 25,752 at 7 and 22,016
at 6 (run ``tile_channels``). Seven channels come nearest the estimate of
25,000 cells, but they would give 28 channels a chip, and the instrument
card needs 32 from each of its eight chips. ``CHANNELS`` therefore stays at
8. The tile is 13% over its estimate and well within its locked ceiling of
50,000 cells.

Area
----

Release 1.0 closed with a tile of 632.16 x 1304.10 um (0.824 mm2), 18%
above the planned 0.70 mm2, and a die of 6.28 mm2 against the planned
5.5 mm2. The excess is in the tiles, since the tile row sets the die's
height below the strip and the macro row. Release 1.1 brings the tile to at
most 720,000 um2 and the die to at most 5,850,000 um2 with the same function,
ports and targets.

Accounting of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed tile of release 1.0.1 holds 545,938 um2 of cells (run
``tile_area_1``, made by ``make tile-area``). Flops take 273,967 um2 (4,310
scan flops) and logic, repair and the clock tree the rest. The event queues
take 62% of the area. The flops that the reductions below look at are:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - um2
   * - queue entries (valid, due, type, release clock, fine code)
     - 1,824
     - 115,835
   * - queue free ranks, four one-hot words of 12 bits a channel
     - 384
     - 24,386
   * - adder sum and even wait registers
     - 544
     - 34,568

Timing-driven placement adds 4,094 setup buffers (29,698 um2), mostly on
the new edges' release clocks and fine codes, which fan out to every entry
of two queues.

Reductions
~~~~~~~~~~

Each change keeps the behaviour at the tile's ports clock for clock. The
savings are those measured on the tile at synthesis (run ``tile_area_2``).

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - saving
     - effect on timing
   * - release match by compare: an entry releases when its release clock
       equals the number of this clock, so the due bit of each entry and the
       immediate flag of each new edge go
     - a register that held a compare that is cheaper to redo
     - 128 flops, 11,200 um2 at synthesis
     - a 5-bit compare on the release path, which has over 2 ns to spare
   * - free ranks built in the insertion clock from the entries' valid bits,
       in parallel with the collision compare
     - a register that held what the insertion clock can rebuild
     - 384 flops
     - the rank tree (about 10 gates) runs beside the compare, which is the
       longer branch before allocation
   * - even channels write their queues one clock early, from the adder's
       sum register, and allocate against the entries that stay after that
       clock's releases
     - the wait register only delayed the even sums to the odd channels'
       clock
     - 256 flops, less 24 that delay the even channels' counter events
     - none on the adders; the early queues add the release compare to the
       rank tree, and their allocation (from the clock counter through the
       compare, the rank tree and the grant) is the tile's worst path
   * - one site of margin at the tile's west and east edges instead of
       3.84 um
     - the margin only kept the rails and Metal5 straps off the edge, which
       one site does as well
     - 7,600 um2 of core at the same die
     - none

The three RTL changes together took synthesis from 440,082 to 398,789 um2
and the registers from 4,310 to 3,566, and holding only the odd channels'
enables for the adders' second clock took 16 more. Placed and routed at
299 rows with the old margin, the tile came to 69.7% of its core, over the
68% within a point. Without any margin the rails' via stacks shorted the
north edge's Metal4 pins and the rails became supply pins, so a row stays
at the north and south edges (run ``tile_area_2``).

The margin at the north and south edges is still needed. A tile with a row
of margin on every side needs about 304 rows for 68%, about 725,000 um2, so
the area goal rests on the narrower west and east margins.

Why the early write is exact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An even channel's queue writes vector ``n``'s edges in clock ``I - 1``. Its
free entries are those of ``Q(I - 1)`` with the entries that release in
``I - 1`` added, which is the free set of ``Q(I)``, because no other
insertion reaches the channel between the two clocks (vectors start at
least two clocks apart). The collision compare reads ``Q(I - 1)``, which
holds the entries of ``Q(I)`` and those that release in ``I - 1``. A new
edge's release clock lies from ``I + 1`` to ``I + 18``, and the entries that
release in ``I - 1`` hold ``I - 1``, which no new edge can match modulo 32.
The new entries release no earlier than ``I + 1``, so writing them a clock
early releases nothing early. The collision and overflow events of an even
channel wait one register, so that every channel counts in the same clock
as before.

Inside an even channel's queue the Lifetime rule therefore reads one clock
earlier: a new entry is valid from ``Q(I)``, an entry released in ``I - 1``
is taken again in ``I - 1``, and an edge waits up to 19 clocks, which five
bits still compare exactly. Only the ports follow the Event queue section
to the letter, and an assertion inside a queue must allow for this.

The top
~~~~~~~

The offset words passed three registers between a macro and the adders:
the capture register at the macro pins, a register in the strip and the
tile's north-edge register. In release 1.0.1's flat timing the wire from
the capture register to the strip had at least 3.4 ns of setup slack and
the wire from the strip to the tile at least 2.7 ns, so the strip register
split a wire that fits in one clock. Release 1.1 drops it and registers the
tile's read request once more in the group's slice, so the words still
reach the tile's north edge in clock S+5 (Pipeline). This removes 1,024
flops and adds 32.

The top needs this. With the smaller tiles alone, the top's routed cells
came to 63.8% of its core less blocks at a strip of 232 um, and a taller
strip would have taken the die over 5,850,000 um2 (run ``top_area_1``).
Without the strip registers the strip shrinks until the top is back at
62%.

What does not change
~~~~~~~~~~~~~~~~~~~~

Eight channels of 12 entries, four edges per channel per clock, one vector
every two clocks, the 10-clock latency from pop to the pins, the ports, the
status map, full scan, the clock gate per tile and the reset behaviour all
stay. The bench and the model are those of release 1.0.1.

Power
-----

Release 1.2 signed off 264.87 mW on the bench's ``workload`` run at the
typical corner, against 215.7 mW for release 1.1 with the same function.
Release 1.3 brings the block to at most 200 mW on that run, the four tiles
included, and each tile to at most 24.0 mW, with the function, ports, pin
order, interface and targets of release 1.2. The memory test's session
keeps a figure of its own with no goal, and in it each tile counts at the
power of a tile whose clock is stopped, as a session leaves it.

Accounting of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``power_1`` splits the sign-off command's power report of each level by
unit and by class (``flow/power_account.py``). The parts that the
reductions below look at are:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - 18 table macros (16 offset, 2 period)
     - 94.89
   * - tile, event queues (2,088 registers, 1,632 of them entry data)
     - 4 x 13.88
   * - tile, clock gate and clock tree
     - 4 x 5.28
   * - tile, input registers (offset words, vector fields)
     - 4 x 2.29
   * - top, offset banks (1,024 capture registers: 9.55)
     - 15.42
   * - top, clock trunk, taps and trees
     - 13.85
   * - top, link FIFOs (2,560 storage registers on lclk: 7.02)
     - 10.90
   * - top, period prefetch
     - 7.58
   * - top, memory test
     - 2.50

The macros' figure counts every functional access twice. The memory test
drove the BIST port's enables from the functional port's, and the kit's
Liberty charges the internal power of ``A_BIST_CLK`` by ``A_BIST_MEN``,
``A_BIST_WEN`` and ``A_BIST_REN`` as it charges ``A_CLK`` by the functional
enables. Release 1.1, whose BIST port was tied off, gave 51.0 mW for the
same macros, so the second count is about 43.9 mW. Registers draw 39% of
the block (clock pin and data together, since the report gives one figure a
cell), and most of the tile's registers load in every clock behind a hold
multiplexer.

Reductions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - measure
     - expected saving
     - effect
     - status
   * - The BIST port's enables follow the functional enables only while
       ``A_BIST_EN`` is high (an AND gate on each of ``A_BIST_MEN``,
       ``A_BIST_WEN`` and ``A_BIST_REN``). Since release 1.4 the functional
       enables are low in the same way while ``A_BIST_EN`` is high.
     - 43.9 mW on the workload
     - 54 gates, and 54 more in release 1.4. The enables' paths gain one
       gate after the ``A_BIST_EN`` register, which is beside its macro. No
       change to scan or the clock tree. A test access is charged once
       since release 1.4, so the memory test's figure needs no correction.
     - done
   * - One clock gate for each event queue's entry registers (type,
       release clock and fine code of its 12 entries, 204 registers),
       enabled by the tile's gate enable and an edge arriving in that
       clock. The gate stands beside the tile's root gate on the free
       clock. The entries keep their load conditions, so the gate changes
       no value, and ``entry_valid`` and the output registers stay on the
       root's clock.
     - 6.91 mW of entry registers and about 2.4 mW of their tree a tile,
       times the share of clocks without an arriving edge (at most half
       the workload's clocks insert, so at least 4.6 mW a tile)
     - Eight gates a tile (247 um2). The gates' enables come from the
       launch pipeline's insertion flags, the adders' valid registers and
       the root gate's enable. The tree builder balances the gated branches
       against the root's. In test mode the gates are open, so scan shift
       and capture are as before, and scan does not test the enables.
     - done
   * - One clock gate for each channel's two 16-bit counters, enabled by
       the tile's gate enable and a pending event, a clear or the reset,
       beside the root gate on the free clock
     - 1.15 mW of counter registers and about 0.3 mW of their tree a tile,
       in the clocks without an event (the workload has none)
     - Eight gates a tile. The enables come from the event and clear
       registers. The counters keep their reset, which acts without a
       clock, and their gate is open in reset, as the root gate is. Test
       mode opens the gates.
     - done
   * - A gate for each entry, or for each eight entry registers, below
       the root gate
     - about 2 mW a tile more than one gate a queue
     - Layout trial: the gates add a stage to every branch that the tree
       builder balances, so the output registers' clock came 0.23 to
       0.44 ns later, beyond the edge outputs' 124 ps margin.
     - not done
   * - Clock gates on the top's register banks: the capture registers, the
       FIFO storage, the period prefetch's vectors and the memory test's
       registers outside a session
     - about 13 mW at 70% of capture 9.55, FIFO storage 7.02 and memory
       test 2.50
     - The bench, which this release keeps as it is, binds a probe to
       every instance of the kit's clock gate cell and takes its tile from
       the instance path. A gate outside a tile would give that probe no
       tile to check, which weakens the bench.
     - not done
   * - Gates on the tile's input registers (256 offset word registers
       that load every clock) and on the prefetch queue's entries
     - under 0.4 mW a tile each
     - Held back: in the workload the offset words and the vectors
       arrive in most clocks, so a gate would stay open.
     - not done
   * - No gate in the clock path of the tile's output registers
     - none
     - The edge-output rule had 124 ps left in release 1.2. The tree still
       reaches the output registers later than in release 1.2, since it is
       balanced against the side gates' branches (below).
     - kept, with the delay below
   * - Cells sized down on paths with slack after closure
     - not estimated
     - Held back: the top's worst paths have under 0.1 ns of slack.
     - not done

Measured
~~~~~~~~

Run ``power_2`` compares release 1.3's sign-off power with release 1.2's
(typical corner, ``workload``):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2 (mW)
     - release 1.3 (mW)
   * - block, four tiles included (goal at most 200)
     - 264.87
     - 195.98
   * - tile (goal at most 24.0)
     - 28.46
     - 22.10
   * - 18 table macros
     - 94.89
     - 51.00
   * - the top's own cells
     - 56.13
     - 56.58
   * - memory test session, each tile with its clock stopped
     - 395.15, the tiles at their workload figure
     - 283.84, the tiles at 0.513

Release 1.4's sign-off gives the block 194.98 mW (tiles 4 x 21.98, macros
51.00, the top's own cells 56.08), with the spare cells and the tile's
hand-built free clock net. A memory test session gives 164.67 mW (macros 118.26, the top's own cells 45.16), each
tile at 0.314 mW with its clock stopped, since a test access no longer
raises the functional port's enables too (run ``spares_layout_1``).

The macros' figure is release 1.1's again (51.0 mW), so the BIST port's
second count was 43.9 mW. In the tile the registers gave 4.9 mW and the
clock tree 1.4 mW. A stopped tile draws 0.513 mW, 0.45 mW of it in the free
clock's buffers and the side gates' clock pins, which run in every clock.
The top's own cells rose by 0.44 mW with the layout.

The gates beside the root add branches that the tree builder balances
against the root's. Given a skew limit, the builder spent it on skew on
purpose for setup paths, with up to 1,394 tree cells of fanout 1 to 3
against about 640, and a tree of buffers came 0.07 to 0.3 ns later at the
output registers. The tile's tree is therefore built balanced, with no skew
on purpose, of inverters and the strongest buffer, with the side gates
behind a buffer of their own. Its registers' mean clock arrival comes about
35 ps later than in release 1.2, and the latest edge pin of the block moves
from 3.646 to 3.761 ns at slow, within the 3.77 ns rule (run
``power_layout_1``).

The tile's north-edge pins keep the places of release 1.2's tile, since
the placer of the pins moves them whenever the netlist changes, and the
top's strip, channels and straps were laid out against those places
(``flow/tg_tile/north_pins.tsv``).

Spare cells and revision
------------------------

Release 1.4 prepares the block for changes after tape-out. Both levels
carry spare cells spread over their logic, and the top carries a revision
register whose metal revision field a change of the metal and via layers
alone can set. A fix found on silicon then needs new metal masks only, and
dies of different metal can be told apart by software.

Spare cells
~~~~~~~~~~~

The spare cells stand in clusters. Each cluster holds the cells that the
fixes of this design would most likely need:

.. list-table::
   :header-rows: 1

   * - cells
     - for
   * - two ``sg13g2_inv_2``
     - a polarity fix, a constant 1 from a tie, or a buffer of the two
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - a missing qualifier on an enable or a clear
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - an added term in a next-state or select equation
   * - ``sg13g2_mux2_1``
     - a choice between two values, such as a held value
   * - ``sg13g2_xor2_1``
     - a counter or compare fix, or a bit inverted under a condition
   * - ``sg13g2_dfrbpq_1``, in every second cluster
     - an added register stage, with an asynchronous reset
   * - ``sg13g2_antennanp``
     - a diode for an antenna fault of the change itself

Tie-low cells of the cluster hold every input low, at most eight inputs on
one tie (the kit's fanout limit), and the outputs are open. The flop's
data and reset inputs are tied, so it stays reset. Its clock pin waits on a
tie until the tree is built and then joins the nearest leaf net of the tree
that has room under the fanout limit, so that a flop used by a change comes
clocked and no register stands unclocked. A change that takes an input off
its tie destroys and reroutes the tie net's wires with the other touched
nets, so the other inputs on that tie stay tied.

Sites are found by query on the placed logic of each level
(``flow/lib/spare_sites.py``). Logic here means the placed cells that a
change of function would start from, which leaves out buffers, ties,
diodes and the ports' own buffers. The bounding box of the logic is cut
into the fewest equal rectangles whose half-diagonal is within the radius,
and each rectangle that holds logic gets a cluster at its centre, or at the
logic cell nearest to it where no logic stands within 20 um. A logic cell
left outside the radius gets a cluster of its own, and the stage stops if
one is more than 10 um beyond it once the cells are legal. The radius is
155 um in the tile, where three by five rectangles of 210 x 225 um cover
the core (150 um would take three by six), and 150 um at the top.

The stage runs after placement and before the clock tree
(``flow/tg_tile/spares.tcl``, ``flow/tg_top/spares.tcl``), so the tree and
routing see the spare cells, and they count in utilization. The scan chains
are stitched before it, so no spare flop joins a chain. The spare cells
other than the flops, the ties, the diodes and the tie nets are
``dont_touch``, so no repair sizes, buffers or removes them. A
``dont_touch`` flop would stop the tree builder, so the spare flops stay
free of it, and they have no timed path to be repaired. The last stage of
each level checks that every spare cell of the spare stage is still there,
of its master, ``dont_touch`` and tied, and each spare flop on the tree
(``check_spares``).

The share is set by the coverage rule. The tile's 15 clusters take 0.42% of
its cell area, and the top's clusters, which follow its logic along the
strip and up the channels between the macro columns, take about 1.2% of
the top's own cells. Leakage is the only power they draw, and the flops'
clock pins add about one leaf load in 600 to the tree.

Revision register
~~~~~~~~~~~~~~~~~

Status address ``0x28`` reads the revision word (interface, Status
registers). Bits 31:16 are the base-layer revision, written in the RTL as
the release's major and minor numbers (``0x0105`` for release 1.5). Bits
7:0 are the metal revision, 0 as the base layers are released. Bits 15:8
read zero.

Each metal revision bit is an instance of ``tg_metal_bit``: a
``sg13g2_buf_1`` whose output is the bit, beside a ``sg13g2_tiehi`` and a
``sg13g2_tielo`` of its own. The RTL wires the buffer's input to one tie
and leaves the other open, so both values' sources stand in the base
layers, and a change of metal and vias moves the input from one tie to the
other. The three cells are kept through synthesis, the top's floorplan
stage makes them and their nets ``dont_touch``, and the spare stage places
the two tie cells beside their buffer. The read logic therefore sees a cell
output, which no step can fold into a constant. The bit needs no clock, so
every read of ``0x28`` that completes returns the same word, also the first
read after a reset of either domain. A read follows the rules of any status
read through a reset (interface, Where requests meet).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change starts from a level's routed database. It takes spare
inputs off their ties or moves a revision bit's buffer input to the other
tie, connects the spare cells to the nets of the fix, destroys the wires of
every net whose pins changed, and reroutes those nets alone on the global
routing that the rest keeps. No cell is added, removed or moved, so the
base layers stay those of the released layout. A change of a metal
revision bit comes with the same change of ``METAL_REVISION`` in
``rtl/tg_revision.sv``, so that the equivalence check has the changed RTL
to compare against.

Release 1.4.1: sticky overflow bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 is release 1.4's base layers with new metal and via layers
(metal revision 1). It adds bit 13, sticky ``overflow``, to each group
status word, so that software learns from one read whether any queue of the
group overflowed since the last clear (interface, Status registers). Its
revision word reads ``0x0104_0001``. The tile below is also the tile of
release 1.5.

We set the bit from the counters' own event registers. Each channel's
``overflow_pending`` (three bits, the number of overflows of one insertion)
is added to the overflow counter at the next edge of the tile's gated
clock, so the sticky register that takes the OR of all 24 bits at the same
edge sets exactly when a counter rises, or would rise if it were not
saturated. In the RTL this is ``overflow_sticky`` in ``rtl/tg_tile.sv``:

.. code-block:: systemverilog

   overflow_sticky <= (|overflow_added) || (overflow_sticky && !clear_sticky);

``clear_sticky`` is the decode that clears the group control's sticky bits
(CLEAR with data bit 1), so the bit clears at the same edge as they do,
and an overflow added at that edge wins. The register resets with the tile's
``rst_n``, which a tclk reset drives and an lclk reset alone does not. The
tile's status select takes the bit into bit 13 of the group word only
(select 8); the counter words keep their bit 13. At the top, bit 13 of a
group word's snapshot comes from the tile that the address names.

Tile
^^^^

The logic is made of spare cells of five clusters and the flop of a sixth,
on release 1.4's routed tile (``eco/overflow_tile.txt``). A spare input is taken off its tie and put
on the net of the fix; the inputs that a function leaves unused stay tied.
Two-input gates of the cluster set are used in their usual forms and as
follows: an ``a21oi`` with both A inputs on one net is a NOR, an ``o21ai``
whose B input is driven high by a spare inverter on its tie is a NOR, a
``mux2`` with its select on its A1 net is an OR, and a ``mux2`` with A0 on
its tie is an AND.

.. list-table::
   :header-rows: 1

   * - cluster
     - inputs
     - output
   * - 7
     - ``overflow_pending`` of channels 1 and 3
     - ``w7``, NOR of the six
   * - 12
     - ``overflow_pending`` of channels 5 and 7
     - ``w12``, NOR of the six
   * - 8
     - channel 0, bits 0 and 1 of channel 2, ``w7``
     - ``W8``, NOR of the eleven
   * - 13
     - channel 4, bit 2 of channel 2, ``w12``, ``W8``
     - ``T13``, OR of 21
   * - 14
     - channel 6, ``T13``, ``clear_sticky``, the register's output, the
       select decode and the former bit 13 of the status register
     - the OR of 24, the next state through an ``a21oi`` and an ``xor2``
       used as inverter, and a ``mux2`` in front of
       ``u_status.status_word[13]``
   * - 4
     - the next state from cluster 14, the reset
     - the sticky register, the cluster's ``sg13g2_dfrbpq_1``

Cluster 14's mux gives the register's output when the select decode
``_08934_`` (``status_sel_q != 8``) is low, and release 1.4's bit 13 logic
(``_09060_``) otherwise. The mux changes nothing at selects 0 to 7, and at
select 8 release 1.4's bit 13 was zero. ``_06375_`` is the mode registers'
``clear_sticky`` decode, on the D logic of ``u_control.sticky[0]`` and
``[1]``. The nets that the fix joins and the distance from each spare cell
to the nearest pin on them, or to the spare cell that drives or takes a
new net:

.. list-table::
   :header-rows: 1

   * - cluster, place (um)
     - nets joined, distance to their nearest pin
   * - 7, (316, 571)
     - channel 1's bits 53 to 68 um, channel 3's 80 to 349 um (bit 0 of
       channel 3 runs from y = 98 um to the counter gates at y = 879 um and
       passes the cluster)
   * - 12, (529, 571)
     - channel 5's 69 to 175 um, channel 7's 77 to 95 um
   * - 8, (331, 795)
     - channel 0's 83 to 114 um, channel 2's 111 and 121 um, ``w7`` from
       cluster 7, 226 um away
   * - 13, (538, 795)
     - channel 4's 94 to 102 um, channel 2's bit 2 111 um, ``w12`` and
       ``W8`` from clusters 12 and 8, 219 and 211 um away
   * - 14, (540, 1017)
     - channel 6's 111 to 129 um, ``T13`` 230 um, ``clear_sticky``
       187 um, select decode 31 um, former bit 13 81 um, the register's
       output 406 to 410 um
   * - 4, (138, 1013)
     - the next state from cluster 14, 418 um, reset net 314 um

The register's clock. A spare flop joins the nearest leaf with room after
the tree is built, and seven of the tile's eight spare flops landed on
leaves of the channels' counter and queue gates. Such a leaf runs only in
clocks in which its channel's counters or queue change, so it would miss
the other channels' overflows and every CLEAR. Cluster 4's flop is the one
on a leaf of the tile's gated clock (``clknet_leaf_94__00014_``, behind
``u_clock_gate``), and the fix takes it, with its clock pin as it stands.
That clock runs in every clock in which the bit can change: the pending
registers that set it are on the same clock, the counter gates open only
with the tile gate's enable, and a CLEAR comes from ``cfg_valid_q`` on the
same clock, as the group control's sticky bits do. Moving cluster 14's flop
to a leaf of the gated clock instead failed: every such leaf near it
drives eight registers, the kit's fanout limit, and a ninth load failed the
sign-off's fanout check (run ``metal_1_4_1``).

The register's reset is ``net8248``, the net on the reset pins of
``u_control.sticky[0]`` and ``[1]``, one of the buffered copies of the
tile's ``rst_n``. ``link_rst`` never reaches it, so an lclk reset alone
keeps the bit.

Scan. The spare flop has no scan pins and stays off the chains, and the
scan description lists it as unscanned. The tile is then full scan except
for this flop. It loads its functional next state at each capture clock,
and ``u_status.status_word[13]``, which is on a chain, captures its output
whenever the captured select is 8. A pattern generator must take the flop
as a non-scan cell of unknown state, which masks that capture. The cost is
the stuck-at faults of the 32 spare gates of the fix and of the mux's A0
path, which only the functional tests reach.

Top
^^^

Release 1.4.1's top took no spare cell. It moved four input pins of the
snapshot's bit 13 gates from the counter words' tile selects to the group
words' (``eco/overflow_top.txt``, which runs at commit 2fe0f8f) and metal
revision bit 0 to its tie-high cell. From release 1.5 the top is laid out
from its RTL, which holds the same function.

Release 1.5: reset repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 repairs what a reset of one clock domain alone does at the
block's ports (Resets, and interface, Where requests meet):

- A status read whose acknowledge was set before a tclk reset keeps it, and
  the request's synchronizer keeps its state, so the read is never
  acknowledged twice. Both now reset with the lclk reset alone.
- The FIFO read sides and the period prefetch enter and leave reset a tclk
  clock after the rest of the tclk domain, so an lclk reset reaches a
  group's control in the same clock as its cleared FIFO head and end flag,
  and a burst that it ends sets sticky ``link_reset`` and never
  ``underrun``.
- Either reset pin takes ``link_ready`` low through logic, and
  ``lclk_rst_n`` takes ``status_ack`` low, ahead of their synchronizers, so
  no transfer and no acknowledge is offered while the logic behind the port
  is in reset.

All three are in the top, so the tile is release 1.4.1's, built as before
on release 1.4's base layers. The top is laid out anew from its RTL, with
new spare clusters, all unused, and the revision word reads
``0x0105_0000``, base layers 1.5 and metal revision 0.

Floorplan
---------

The die is 2663.52 x 2196.18 um (5.85 mm2), fixed at release 1.4's RTL
freeze (see Outline at RTL freeze below). Its width follows from the macro row and its
height from the tiles, the strip and the rotated macros.

.. list-table:: Macro row from west to east
   :header-rows: 1

   * - part
     - width (um)
   * - end gap
     - 40
   * - tiles 0 and 1, four facing pairs of 2 x 118.78 um with a 60 um channel
     - 1,190.2
   * - period slot, one macro width and a 70 um channel
     - 188.8
   * - tiles 2 and 3, four facing pairs
     - 1,190.2
   * - seven back-to-back joints of at least 2.0 um
     - 14
   * - end gap
     - 40
   * - total, rounded up to the site
     - 2,663.5

.. list-table:: Die height from south to north
   :header-rows: 1

   * - part
     - height (um)
   * - margin below the tiles
     - 30
   * - tiles
     - 1,137.8
   * - strip
     - 235.6
   * - macro row (256x64 macros rotated, 784.48 um)
     - 784.5
   * - margin above the row, to whole rows
     - 8.4
   * - total
     - 2,196.2

The four tiles (632.16 x 1137.78 um each) stand in a row 30 um above the
south edge, 20 um apart, which leaves about 38 um at each side
(4 x 632.16 + 3 x 20 = 2,588.6 um). Each tile's four offset macros stand
above it as two facing pairs.
Tile 0's and tile 3's pairs lie within their tiles' width. The period slot
shifts tile 1's pairs about 50 to 85 um west of the tile and tile 2's about
50 to 85 um east, and the strip takes up that offset.

Every macro is rotated by 90 degrees so that its 784 um pin edge stands
vertical, and the two macros of a pair are mirrored so that their pin edges
face each other across the channel between them. The second of a pair is
the first's mirror image (R90 and MXR90), so each of its pins stands level
with the same pin of the first; release 1.1 turned it by 180 degrees
instead, which put the same bits at opposite ends of the channel. No wire can cross a macro,
because Metal1 to Metal3 are blocked and the rotated Metal4 supply bars cut
every north-south Metal4 wire. Every wire between the macro row and the strip
therefore runs in a channel or an end gap. The two period macros are stacked
in the period slot at the centre. The stack is 833.3 um tall (2 x 416.64 um),
48.8 um more than the row, so it overhangs the strip and leaves 143 um of
strip below it.

The capture registers stand in the channels in the row beside their macro
pins, together with the read-address registers and the compact write-bus
drivers. At global placement each channel's rows are held to 50%, so that
the link FIFOs and the rest of the strip's logic stay in the strip and the
channels keep their tracks for the buses. The offset words run from the
capture registers straight south down the channels, across the strip, into
the tiles' north edges, in one clock. The link FIFOs, packet decoders,
prefetch readers, read-request registers and status logic stand in the
strip.

Inside a tile each channel's adders, queue and output registers form a
vertical slice above its own output pins. The tile's inputs enter at its
north edge, with the clock pin at the middle of that edge, and its 352 edge
outputs leave from the south edge in channel order, about 1.8 um apart.

.. list-table:: Pin edges
   :header-rows: 1

   * - pins
     - edge
   * - ``link_*`` of group 0
     - north, above the west end gap
   * - ``link_*`` of group 3
     - north, above the east end gap
   * - ``link_*`` of groups 1 and 2, ``sync_start``, ``status_*``, ``lclk``,
       ``lclk_rst_n``
     - north, above the period channel
   * - ``edge_valid``, ``edge_fine``
     - south, in channel order, below the tiles' own edge pins
   * - ``tclk``, ``tclk_rst_n``
     - southwest corner
   * - ``scan_*``, ``test_mode``
     - west and east

The 216 north-edge signals (4 links of 42, ``sync_start``, 45 status
signals, ``lclk`` and ``lclk_rst_n``) cross the macro row only in the end
gaps and the period channel. Offset channels carry none of them.

Tiles route signals on Metal1 to Metal4 and keep Metal5 and TopMetal1 for
their grid. The top routes signals on Metal1 to Metal5, and none of its
signals cross a tile.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

Release 1.4's RTL is frozen at commit 0d86754, and the outline rests
on it. A later RTL change needs a reason from a report, a review or a
failing test. The tile's outline is release 1.1's, and release 1.4's
tile, spare cells included, routes at 490,877 um2, 68.8% (run
``spares_layout_1``). The top's strip took two more rows for its spare
cells, and the die grew from 2663.52 x 2188.62 um (release 1.2 and 1.3)
to the figure below. Release 1.3's RTL was frozen at commit 9fd3a65 on
release 1.2's outline. Release 1.2's RTL was
frozen at commit 5464037, with the tile of release 1.1 held to its
checksums. Release 1.0's RTL was frozen at commit d6e633f with a tile of
632.16 x 1304.10 um and a die of 2663.52 x 2358.72 um. The outline follows
the measured cell areas of the routed levels:

- The tile's 485,087 um2 of routed cells, clock tree and repairs included,
  fill 68.0% of 713,395 um2 of core. The tile keeps the 632.16 um width
  that four tiles and their channels allow, and 299 rows with a row of
  margin at the north and south edges and one site at the west and east
  edges give 632.16 x 1137.78 um, 719,259 um2 against the goal of at most
  720,000 (run ``tile_area_2``).
- The top's routed cells fill 62% of its core less the tiles, the table
  macros and their keep-outs, within a point. Its strip is 235.56 um since
  release 1.4, two rows more than release 1.2's 228 um, for the spare
  cells, and the routed top has 651,088 um2 of cells on 1,035,197 um2,
  62.9% (run ``spares_layout_1``). At 228 um, release 1.2's top had
  637,586 um2 of cells on 1,015,598 um2, 62.8% (run ``top_memtest_1``), a
  strip of 224 um gave 64.0% and one of 232 um 63.5%. Release 1.1's strip
  was 192 um, with 567,523 um2 of cells at 61.2% (run ``top_area_1``); the
  memory test added about 70,000 um2.
- The macro row, with its 2.0 um back-to-back joints (run ``top_drc_1``),
  sets the width.

The die is 2663.52 x 2196.18 um (5,849,609 um2), 1.21 to 1, within the
goal of 5,850,000 um2. The floorplan checks of both levels hold their
outlines to these figures, and the targets check holds the routed
utilization of each level within a point of its figure; the floorplan
check reports the placed figure, which still counts the repair buffers
that the clock tree step replaces.

Track budget of an offset channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An offset channel is 60 um wide. Less a 2 um keep-out along each macro,
56 um remain, which hold 116 tracks on each vertical layer (Metal2 and
Metal4 at 0.48 um pitch), 232 in all. At the channel's south end it carries:

- 128 read-data wires from the capture registers (two macros of 64 bits),
- 30 wires of the compact write bus (16 data bits, 4 lane enables, 8 address
  bits and a write enable for each macro),
- 9 wires of read address and read enable,
- about 4 wires for the clock tap, ``scan_en``, ``test_mode`` and the scan
  path.

That is about 171 wires on 232 tracks (74%), close to the planned 70%. Each
macro has 346 signal pins (BIST pins included) along its 784 um pin edge,
about 2.3 um apart, which the horizontal layers reach from the channel.

The period channel is 70 um wide and holds about 274 tracks. It carries the
132 north-edge signals of the centre and the ports of both period macros
(24 read-data, 24 write-data, 8 address and 3 enable wires each, 118 in
all), so about 250 wires at its south end (91%). This is well above the
offset channels' figure and is the first place the congestion map of the top
is read. If it does not route, the links of groups 1 and 2 move to the end
gaps, which brings the period channel to about 61% and each end gap
(150 tracks) to about 56%.

Clock distribution
------------------

``tclk`` enters at the southwest corner. A designed trunk runs north beside
tile 0 to the strip and then east along the strip. It has taps to each
tile's clock pin at the middle of the tile's north edge and taps up each
offset channel and the period channel for the capture registers and the
macro clock pins. The tile's root clock gate stands at the root of the
tile's own tree, and its side gates beside it (Clock gating above), so the
trunk and its taps are never gated and the gates' delay counts in the
tile's insertion delay.

The vernier macros are clocked straight from the reference receiver that
also drives ``tclk``, so they sample the edge outputs on the source clock
one period after the edge that launched them. Insertion delay therefore
comes straight out of the edge outputs' period. The block caps it at 5.1 ns
and holds the skew to 0.8 ns. Both limits apply at both corners to every flop
and every macro clock pin of the block, tiles included. The skew bound also
covers the clock share of every path between a tile and the top.

.. list-table:: Insertion delay to tile 3's output registers (estimate, slow
   corner)
   :header-rows: 1

   * - stage
     - delay (ns)
   * - port buffer
     - 0.1
   * - trunk, 1,140 um north and 2,300 um east, a buffer every 300 um
     - 1.4
   * - tile clock gate
     - 0.4
   * - tile tree, five levels of fan-out 8 or less to about 4,300 flops
     - 0.9
   * - total
     - about 2.8

The far end of the trunk sets the insertion delay at about 3 ns. The near
taps are padded to match it, so the skew is a matter of balance rather than
distance.

Edge outputs
~~~~~~~~~~~~

An edge output starts as a tclk edge at the port. It passes through the
tree to its output register and from the register to the pin, and it must
meet the vernier's setup before the next source edge::

    t_tree + t_register + t_wire + t_setup(vernier) <= 6.666 - 0.2 = 6.466 ns

The sign-off port check counts the 2.7 ns output budget from the mean clock
arrival at the registers, so it leaves ``t_tree`` out. Without this rule a
register at the 5.1 ns cap, with the 3.77 ns that the port budget allows
from register to pin, would reach the pin 8.87 ns after the source edge.
The vernier's own setup is not known to the block. Until chip integration
gives it, we take the 2.7 ns of the output budget for it, which leaves
3.77 ns from the tclk port to every edge pin. Our estimate is 3.3 ns (2.8 ns
of tree, 0.4 ns from clock to output and 0.1 ns of wire), a margin of about
0.45 ns, so the output registers must stay well under the 5.1 ns cap. A
flat check at both corners (``make check-targets``) measures every edge pin
from the tclk port through the tree and the output register.

The rule is shared out between the levels as follows:

- The top takes 1.45 ns from the tclk port to a tile's clock pin and
  0.15 ns from the tile's edge pin to its own port. The wire between them
  carries only the top's port buffer, and repair leaves it alone.
- A tile's registers sit 1.15 ns after its clock pin on average, which
  leaves the tile 1.02 ns from the mean clock arrival to its edge pin. The
  tile's SDC therefore gives the edge outputs 5.446 ns of output delay, and
  its sign-off budget is 5.4 ns.
- Each edge output register drives only its pin. The queue's idle term has
  a register of its own.

The port budget's hold check (0 ns from the mean clock arrival) is met by
the tile's tree and register alone. The vernier itself is clocked earlier
than the mean arrival, so that check is the stricter one.

Release 1.3 left 9 ps of the rule (3.761 ns). Its latest pin sat behind an
edge register that drove a 0.5 mm wire to its port buffer at the pin
(0.61 ns from clock to output), and behind three tree buffers that the
tree builder had put before the root gate to balance it against the side
gates' branches. Since release 1.4:

- Each edge port buffer (``sg13g2_buf_2``) stands beside its register and
  drives the wire to the pin, which brings the register's own load from
  0.094 to about 0.01 pF.
- The tile's free clock net is built by hand. The pin's own buffer drives
  the root gate, the side gates' buffer and ``wake_q``, each gate's net
  gets a tree of its own, and delay cells pad the side branches and
  ``wake_q`` until their registers' mean arrival meets the root gate's.
  The edge registers stay on the root gate's tree, so the port budget's
  hold check keeps its margin at the fast corner.

The latest edge pin is reached 3.595 ns after the ``tclk`` port at the
slow corner and 1.478 ns at the fast corner (run ``spares_layout_1``),
within the 3.77 ns rule and within release 1.4's goal of 3.65 ns, which
the targets check holds as well. The trials are in the run record.

Macro clock pins
~~~~~~~~~~~~~~~~

The macro clock pins take an early tap, about 0.3 ns ahead of the capture
registers and within the 0.8 ns skew. The read path has about 0.6 ns of
slack with equal clock arrival (5.2 to 5.4 ns from clock to output, then a
short wire to a capture register), and the early tap raises it to about
0.9 ns. It also takes 0.3 ns off the macros' input hold of about 1.0 ns, so
one delay cell (sg13g2_dlygate4sd3_1, 16.3 um2, about 0.55 ns at slow and
0.27 ns at fast) is enough on each compact write-bus net, on each address
and enable net common to a pair and on each period macro input. About 340
such nets need about 5,600 um2, 1.0% of the top's cell area against the 2%
allowed for hold buffers. The cost is setup at the macro inputs, whose
registers stand beside the macros and have most of a cycle.

``lclk``
~~~~~~~~

``lclk`` enters at the north edge centre, crosses the macro row in the period
channel and clocks only the top's logic in the strip (about 2,700 flops). Its
tree is balanced across the strip so that the registers on its port paths
stay within 0.3 ns of their mean arrival, as the sign-off clock check asks.

As built
~~~~~~~~

The routed top carries the trunk from the southwest port up the west end
gap to the strip, along the strip to its middle, and through a two-level
H-tree to a node above each tile. Each node feeds the tile's clock pin, the
mouths of its macro channels and the strip taps, and delay cells pad every
tap to the tiles' internal insertion delay, with the macro taps about
0.3 ns early. Flat across both levels, insertion delay is 2.72 ns at slow
and 1.15 ns at fast, and skew 0.39 ns and 0.16 ns (run ``release_1_1``).
Macros that stand back to back are 2.20 um apart, and the offset and period
channels are 59.76 to 60.24 um and 69.86 um wide, so that the nearest
Metal2 track clears each macro's pin edge.

The latest edge pin is reached 3.60 ns after the tclk port at the slow
corner, against 3.77 ns, and 1.48 ns after it at the fast corner (run
``release_1_1``).

Shift mode
~~~~~~~~~~

In shift mode both clocks run at 25 MHz (40 ns) and ``test_mode`` holds the
tile clock gates open. No chain mixes clocks, so no lockup latches are
needed. No register uses the falling edge (Memories). In capture mode one
of the two clocks gives a single pulse at the same period (Scan, Capture).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - use
   * - tile
     - Metal1
     - horizontal
     - rails on every row
   * - tile
     - Metal5
     - horizontal
     - straps between the rails
   * - tile
     - TopMetal1
     - vertical
     - straps, the tile's supply pins
   * - top
     - Metal1
     - horizontal
     - rails in the strip, the channels and the gaps
   * - top
     - Metal5
     - horizontal
     - straps outside the tiles
   * - top
     - TopMetal1
     - vertical
     - straps outside the tiles, crossing the macros
   * - top
     - TopMetal2
     - horizontal
     - straps over the whole die, the only top layer over the tiles

The rotated macros' Metal4 supply bars run east to west. The top's
TopMetal1 straps cross them, with a via stack through Metal5 at each
crossing, and every macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins must
reach the grid. The top's TopMetal2 straps meet each tile's TopMetal1 pins
with TopVia2 at each crossing. check_power_grid must pass on every supply net
from the first floorplan on.

A tile's supply pins sit at whatever voltage the top's grid delivers there,
so the drop inside a tile adds to the top's. The 3% static limit on each rail
is therefore split as 1.5% inside a tile and 1.5% at the top, and each
level's limits hold its own share. At the typical corner (1.2 V), where the
drop is judged, that is 18 mV per level.

The estimated current at the peak workload (period 2.0 on every group) is
about 175 mA:

- the 16 offset macros are each read on every clock, at about 50 pJ a read,
  so 16 x 50 pJ x 150 MHz = 120 mW,
- the two period macros take about 8 mW (26 pJ a read),
- each tile takes about 15 mW, about two thirds of it in its clock network
  and flops,
- the top's logic takes about 20 mW.

The macro row draws more than half of the current. The Metal1 rails are not
the limit. A tile draws about 18 mA/mm2, so a 0.44 um rail (0.31 ohm/um)
between via stacks 75.6 um apart drops about 0.02 mV at its middle. The drop
lies in the via stacks and in the feed from the top's TopMetal2, so the
strap pitches are set by the via stacks and by the routing they block. The
first IR run, on the workload's activity, replaces these figures.

Scan
----

The block has full scan on 32 chains, and no chain mixes clocks:

- chains ``6g`` to ``6g+5`` run through tile ``g`` on tclk (the gated clock,
  open in test mode) and on through the top's tclk flops above the tile,
- chains 24 to 28 run through the top's lclk flops, mostly FIFO storage,
- chains 29 to 31 run through the top's tclk flops.

Scan ports stand in the RTL of both levels, with ``scan_out`` tied low. Flops
are swapped for scan flops after the floorplan and stitched by location
after a first global placement. The top's stitching finds the tile chains
by their nets and their lengths in the tile's chain report. A chain
never ends on a synchronizer's first stage. That flop can capture a value
from another clock or from an asynchronous reset, and at the end of a chain
it would drive ``scan_out`` with no time to settle. ``scan_en`` gets a
buffer tree of its own at each level.

``test_mode`` holds every clock gate open, holds each macro's memory enable
low and passes each reset synchronizer's reset port straight through, so
that shifting never resets a chain.

Capture
~~~~~~~

The chains serve stuck-at patterns, and a pattern is applied in four steps:

#. With ``test_mode`` and ``scan_en`` high, both clocks shift the pattern in
   at 25 MHz.
#. ``scan_en`` falls, and both clocks stay low for at least one period
   (40 ns).
#. One capture pulse is given on one clock, tclk or lclk, at the shift
   period. The other clock stays low.
#. ``scan_en`` rises, and the next shift moves the result out while the
   following pattern goes in.

``test_mode`` stays high throughout, and both reset ports stay high, so the
reset bypass is static. The requirements fix 25 MHz for shift and nothing
for capture. We capture at the same period because stuck-at faults need no
capture at speed, the tester then keeps one timing set, and every path of
capture mode already meets 150 MHz in functional mode except those that
``test_mode`` changes.

A pattern pulses one clock only, because tclk and lclk are asynchronous
and their trees are not balanced against each other. With both pulsed in
one cycle, what a synchronizer's first stage captures from the other domain
would depend on which edge came first. With one clock, a path between the
domains is launched by its source's last shift edge, at least 40 ns before
the capture edge, and its value is settled. A crossing is therefore tested
by a pattern of its destination clock. Hold between the two clocks has no
meaning in capture, and the functional bound of one tclk period is kept on
the crossings.

The macros are disabled by ``test_mode``, so the capture registers at their
outputs load what the macros hold, which the pattern generator must treat as
unknown. The capture mode's constraints (``tg_tile.capture.sdc``,
``tg_top.capture.sdc``) follow these rules, and both levels are signed off in
capture mode as well as in the functional and shift modes.

.. list-table:: Chain lengths at CHANNELS = 8 (placed top, run ``top_memtest_1``)
   :header-rows: 1

   * - chains
     - clock
     - flops
     - chains
     - flops per chain
   * - tile ``g`` and the top's tclk flops above it
     - tclk
     - 4 x 3,550 in the tiles, 1,447 at the top
     - 24
     - 651 to 652
   * - top
     - lclk
     - 2,703
     - 5
     - 540 to 541
   * - top
     - tclk
     - 1,956
     - 3
     - 652

Each tile's six chains run on from the tile's ``scan_out`` pins through a
segment of the top's tclk flops in the strip above that tile before they
reach the top's ``scan_out`` ports. The segments are sized so that every
tclk chain holds an even share of the block's 17,603 tclk flops, the
share rounded down or up, and the top's own chains take the rounded-up
lengths first. The block has 20,306 flops, 635 a chain on average. The target is the even
share: every chain of a clock holds its clock's flops divided by the
number of its chains, within five flops, and the top's floorplan check
holds that. At 25 MHz the longest
chain shifts in about 26 us a pattern.

Budgets
-------

.. list-table:: Budgets by level
   :header-rows: 1

   * - item
     - tile
     - top
     - block
   * - cells, estimate of the plan
     - 25,000
     - 24,000
     - 124,000
   * - cells, locked ceiling
     - 50,000
     - 48,000
     -
   * - cell area, estimate (Sizes)
     - 0.47 mm2
     - 0.57 mm2 and 1.59 mm2 of macros
     - 4.0 mm2 with the macros
   * - outline at RTL freeze
     - 632.16 x 1137.78 um (0.72 mm2)
     - 2663.52 x 2196.18 um (5.85 mm2)
     -
   * - utilization
     - 68%
     - 62%
     -
   * - static IR drop on each rail
     - 1.5%
     - 1.5%
     - 3%
   * - routing layers
     - Metal1 to Metal4
     - Metal1 to Metal5
     -
   * - hold buffers
     -
     -
     - under 2% of cell area
   * - tclk insertion delay and skew
     -
     -
     - 5.1 ns and 0.8 ns

Utilization is the standard-cell area over the level's core area less the
macros, the tiles and their halos. At the top that figure hides the strip,
so the density of the strip at placement is the figure to watch (Sizes).

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - mode
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``tclk``
     - func
     - 6.666
     - 0.2
     - 0.05
   * - ``lclk``
     - func
     - 13.333
     - 0.4
     - 0.05
   * - ``tclk``, ``lclk``
     - shift
     - 40.0
     - 0.2, 0.4
     - 0.05
   * - ``tclk`` or ``lclk``, one pulse
     - capture
     - 40.0
     - 0.2, 0.4
     - 0.05

.. list-table:: Port budgets in func mode
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
     - left inside (ns)
   * - ``link_*``, ``status_*``
     - lclk
     - 6.7
     - 6.0
     - 6.23 in, 6.93 out
   * - ``sync_start``
     - lclk
     - 6.7
     -
     - 6.23
   * - ``edge_valid``, ``edge_fine``
     - tclk
     -
     - 2.7
     - 3.77 (see Edge outputs)

Budgets count from the mean clock arrival at the registers, and the minimum
delay of every port is zero. Every input is driven by sg13g2_buf_2 and every
output carries 10 fF. The resets enter through their synchronizers, and
``test_mode`` is static.

Verification plan
-----------------

The reference model and the self-checking testbench are written from this
specification and the interface document. The testbench drives and reads
only the ports of ``tg_top`` at ``CHANNELS = 8``. It compares every edge
output in every clock with the model, valid or not, and every status read.
Its runs are:

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
   * - ``workload``
     - sustained traffic at period 2.0 on all four groups from one sync, one
       pop every two clocks and no underrun, with the figures below
   * - ``coprime``
     - 40,000 tclk clocks with the four groups at co-prime fractional periods,
       edge for edge with the model and with no phase drift
   * - ``overflow``
     - period 2.0 with offsets near 16 on even and odd channels, every dropped
       edge and every counter compared, then group 0's counters into
       saturation, where a sticky clear alone keeps them and the next
       overflow sets bit 13 again. Then bit 13 on its own: rounds that
       overflow every channel of every group once, a CLEAR of the counters
       alone and one of the sticky bits alone, an lclk reset alone with
       group 0 in RUN and a read in the first clock after it, and a tclk
       reset alone in mid-burst with a read across it, each between reads
       of every counter word and group word
   * - ``config_then_run``
     - PERIOD and OFFSET writes immediately ahead of a burst that uses them
   * - ``underrun``
     - an underrun whose last vector carries edges, every edge released and
       ``status_busy`` falling only afterwards, then the discarded tail and a
       correct new burst
   * - ``lclk_reset``
     - ``lclk_rst_n`` alone in mid-burst at a long period, then a new burst
       and link and status accesses in the first lclk clock after the reset.
       A status read whose acknowledge is on its way as the pin falls, at six
       positions. Link stop trials with every link offering a word in every
       clock and the groups armed. The pin swept over the last 14 clocks
       before a burst's end test and 3 after it, each followed by a new
       burst and reads of the group words (sticky ``link_reset`` or nothing,
       never ``underrun``). Pulses of the minimum length (53.4 ns) at six
       phases with every link offering words, the first where the FIFO's
       write clear comes after the pin's rise, each followed by a burst of
       the words taken after it
   * - ``tclk_reset``
     - ``tclk_rst_n`` alone in mid-traffic and during config writes, with
       the tables kept, counters, modes and sticky bits cleared, and accesses
       in the first clock after the reset. Link stop trials with the groups
       in RUN. Status reads across the reset, with the request held 1 to 6
       and 12 lclk clocks after the acknowledge and the pin swept from before
       the acknowledge to after it, each followed by a read of ``0x24``.
       Pulses of the minimum length as in ``lclk_reset``
   * - ``rounding,status``
     - two tests in one run, with both resets between them. ``rounding``:
       start fractions 0xFFE0 to 0xFFFF with offset zero and the largest
       offset, coarse counts up to 17. ``status``: every address class,
       counters and CLEAR, sticky bits, armed and busy, mode registers and
       the identification word
   * - ``idle_wake``
     - long idle gaps with the tile clocks gated, wake by link words, sync and
       status reads
   * - ``sync_rules``
     - ``sync_start`` while groups are IDLE or not yet armed, a sync that only
       some groups see armed, a sync during a burst
   * - ``random``
     - rounds of random tables, modes, bursts and burst ends, with bubbles
       on the links and status reads of any address 0x00 to 0x3F in the
       bursts; an opcode 5 packet always leaves its own group out of the
       mask, so it sets ``bad_opcode``. Every address is read at the end
   * - ``memtest``
     - every group asks for mask 0xF behind a running burst, with its FIFO
       full behind the packet: status reads of 0x20 to 0x28 during the
       session, the hold measured at ``link_ready`` (the word that the last
       MEMTEST pop makes room for and the first word after the release are
       accepted 22,383 clocks apart, -3 to +9 for the lclk phase and the
       config packet's wake), then table writes and a burst right after
       the release, and bursts on the zeroed tables with clamped periods.
       Then groups 0 and 2 ask for mask 0x5 while groups 1 and 3 run a
       burst through the whole session, edge for edge, and afterwards run
       on their kept periods. Masks without the group's own bit set
       ``bad_opcode``

In every run, no lclk edge with a reset pin low may see ``link_ready`` or,
with ``lclk_rst_n`` low, ``status_ack`` high, and ``status_ack`` must rise
once for each request, only while ``status_req`` is high, and fall only
after it.

A second build of the same bench, the probe bench, binds probes to every
clock gate of the tiles (the root gate and its side gates, whose edges
count together for their tile) and to the pins of every macro, which lie inside the
design, and plants faults in the kit's functional model of the macros. It
counts for coverage and mutants only. Its probes bind only to the kit's
cells, the macros and the tile, so it also runs on the flattened netlists
that mutants are drawn in. Every probe takes the pins at the falling edge
and judges them at the rising edge that follows, so no outcome depends on
the simulator's order of processes at that edge.

In every run of this build the probes check the memory test at the pins:

- Each session at each macro is compared access for access with the
  algorithm (address, read or write, data and mask, and the two clocks
  without access between elements), 22,272 accesses.
- ``A_BIST_EN`` rises three clocks before the first access and stays high
  for 22,376 clocks. It falls two clocks after the last access at the end
  of a session, and two clocks after the enables when a tclk reset cuts
  the session. No macro's ``A_BIST_EN`` rises at the edge that follows
  the fall of another's. The hold of 22,383 clocks from the last MEMTEST
  packet is measured at ``link_ready`` by ``memtest``.
- ``A_BIST_EN`` never changes at a rising edge at which, or one clock
  before which, the macro is enabled, and ``A_BIST_DIN`` and ``A_BIST_BM``
  never change at an edge at which the macro writes through its BIST port.
- ``A_BIST_DIN`` does not change at the edge at which the macro samples a
  BIST read (``A_BIST_EN``, ``A_MEN`` and ``A_REN`` high, ``A_WEN`` low),
  nor at the next edge, because the fail flag takes that read's compare
  two clocks later through the data decoder. A tclk reset in between
  drops the compare, so that read is not judged.
- A tile in RUN never takes two entries from its prefetch queue
  (``pf_taken``) in successive clocks.
- Every period macro access is the one that the group's link words call
  for (Period prefetch).

``make check-bist-pin-rule-case`` turns over one macro's ``A_BIST_DIN``
right after an edge at which it writes, ``make check-pop-rule-case``
forces a second ``pf_taken`` in the clock after a pop, and
``make check-compare-rule-case`` turns over one pattern register's invert
bit in the clock before a compare. Each must fail with its rule's message.

Each fault class is planted once in an offset macro and once in a period
macro of another group, two classes to a run, every group asks for mask
0xF, and exactly the faulty macros' fail bits must be set with every tested
bit set. The runs are:

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
   * - ``clock_gate,period_clamped,idle_wake,underrun``
     - four tests in one run, with both resets between them.
       ``clock_gate``: each tile's gated clock against the wake rule of the
       clock gating section, and period writes that wake an idle group.
       ``period_clamped``: words below 2.0 preloaded into both period
       macros, as a never-written word can hold, with the clamp and the
       sticky bit against the model. ``idle_wake`` and ``underrun`` as in
       the design's bench, with the probes on
   * - ``lclk_reset``, ``tclk_reset``, ``memtest``
     - as in the design's bench, with the probes on
   * - ``memtest_fault`` with ``+fault=stuck_at,transition``
     - a cell stuck at 1 (offset macro 1 of group 2) and at 0 (period
       macro 0), a cell that does not rise (offset macro 3 of group 0) and
       one that does not fall (period macro 1)
   * - ``memtest_fault`` with ``+fault=address,word_coupling``
     - a write to one address also writes another, above it (offset macro
       0 of group 1) and below it (period macro 1), and a rising bit of one
       word sets the same bit of another word (offset macro 2 of group 3,
       period macro 0)
   * - ``memtest_fault`` with ``+fault=bit_coupling,write_mask``
     - a rising bit forces another bit of its word to 1 (offset macro 3 of
       group 2) and to 0 (period macro 0), a masked bit that is written
       (offset macro 2 of group 1) and an unmasked bit that is not (period
       macro 1)
   * - ``memtest_rules``
     - MEMTEST packets in scan test mode leave every macro disabled and
       the groups held until both resets; then mask 0x3, and mask 0xC
       sent while it runs, which waits for its end, and groups 2 and 3 run
       on zeroed tables
   * - ``memtest_tclk_reset``
     - the tiles of held groups stay stopped with words waiting; a tclk
       reset in mid-session stops every macro's session without cutting an
       access and clears 0x25 to 0x27; a MEMTEST packet, table writes and a
       status read in the first clocks after the reset, a full session for
       group 0, then a burst on rewritten tables
   * - ``memtest_lclk_reset``
     - an lclk reset cancels a request that waits for its partner, and the
       group's next word arms it; an lclk reset in mid-session clears the
       FIFOs, the session ends with its results, and words accepted after
       the reset wait for the release
   * - ``memtest_lclk_reset_edge``
     - twelve trials in which group 0 asks with mask 0x3 and waits, and the
       lclk reset pin falls 1 to 12 tclk clocks after group 1's packet is
       taken. Each trial must end in one of the two legal states, no
       session (nothing held, group 0's done bit clear) or a whole session
       that started before the reset was seen. The outcome may change once
       along the sweep, from no session to a session, and every group then
       runs a burst on rewritten tables. The model settles its session from
       0x25, since it takes the last request at the earliest clock

A config smoke run at ``CHANNELS = 4`` loads offsets and periods through the
40-bit config packets and runs four of the bench's runs against the model.
The tiles take no parameter override, so it elaborates copies of the top
and the tile whose default is 4, from the project's own make target.

The workload run prints three figures, which the top's limits hold as goals:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - goal
   * - ``FIGURE vector_interval_clocks``
     - mean tclk clocks between accepted vectors of one group over the
       sustained part
     - at most 2.0
   * - ``FIGURE edges_per_clock_max``
     - most edges one channel released in one clock
     - at least 4
   * - ``FIGURE edge_latency_clocks``
     - pin clock minus ``T0``, ``S(n)`` and the coarse count, asserted equal
       for every edge
     - at most 12 (10 by this specification)

Besides the sign-off command, our own short checks cover what it does not
measure. All of them run in CI, and the figures of the first routed top are
in run ``targets_1``.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - scan shift simulation
     - a pattern shifts in and out of every chain with ``test_mode`` set
   * - four-state reset simulation
     - no control output is unknown after reset
   * - flat edge-output timing, both corners
     - every edge pin within 3.77 ns of the tclk port (Edge outputs)
   * - flat clock report, both corners
     - insertion delay at most 5.1 ns and skew at most 0.8 ns over every flop
       and macro clock pin, tiles included
   * - hold-buffer share, both corners
     - hold buffers under 2% of cell area
   * - floorplan and scan check in CI
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers
   * - congestion map of the top
     - global-route overflow, first read at the period channel
