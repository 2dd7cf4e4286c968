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
two are asynchronous. Clock ``t`` is the tclk cycle that begins at rising edge
``t``. A register written "in clock ``t``" holds its new value from edge
``t+1``. An output is "high in clock ``t``" when it changes at edge ``t`` and
the next edge samples it.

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

Each channel has 12 entries. An entry holds the release clock (8 bits), the
fine code, the edge type and a valid bit. ``Q(t)`` is the set of entries at
the start of clock ``t``.

- Insertion. All edges of vector ``n``, on every channel and of both channel
  parities, are inserted in the same clock ``I(n) = T0 + S(n) + 8``.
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
``sync_start`` must stay high and then low for at least one lclk clock each.

Period prefetch
---------------

The top reads the period of each vector from the period macro before the
vector is popped, and the tile keeps up to four vectors with their periods.
The prefetch never reads past a config packet. A config packet is executed
only when the group is IDLE, its prefetch queue is empty and no period read
is in flight, so a configure-then-run sequence always uses the new period. A
table word below 2.0, which can only come from a word that was never
written, is used as 2.0 and sets sticky ``period_clamped``.

At period 2.0 the period of vector ``n+3`` is needed six clocks after vector
``n`` is popped, counting the wait for the group's slot, the macro access and
the wires from the die centre. Four entries cover that with one to spare.

Resets
------

Both resets are active low and need both clocks running. A reset pulse is at
least 8 tclk clocks and 4 lclk clocks long (60 ns at the nominal rates).

Each domain takes a reset through a two-stage synchronizer, so that every
register of the domain enters and leaves reset on a clock edge of its own
domain. An asynchronous reset edge can then never change a FIFO word, a
pointer or a macro input inside another register's setup window. The link
FIFOs are cleared in a fixed order: the tclk side stops popping and writing
tables and clears its pointers first, and the lclk side clears its write
pointers only once it sees the tclk side in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``tclk_rst_n`` alone
     - Every group goes to IDLE. Prefetch, event queues, output registers,
       counters, sticky bits and mode registers are cleared. Both sides of
       every link FIFO are cleared and ``link_ready`` is low until both sides
       have left reset. The tables keep their contents, and a table write is
       done completely or not at all.
   * - ``lclk_rst_n`` alone
     - Both sides of every link FIFO and the prefetch are cleared. An ARMED or
       RUN burst ends as an underrun would, with sticky ``link_reset`` and no
       discard; vectors already popped still produce their edges. A DISCARD
       state ends. Counters, sticky bits, mode registers and tables are
       kept. A status read in progress is abandoned.

``link_ready`` is low while either side of its FIFO is in reset. In test
mode every reset synchronizer passes its reset port straight through, so
shifting never resets a chain.

Clock gating
------------

Each tile has one clock gate at the root of its tree. Its enable is high when
the group is not IDLE, when its prefetch queue is not empty, or when the top
raises the tile's wake signal (FIFO not empty, period read in flight, burst
sync or config command pending, status read pending, either reset). In test
mode the gate is open.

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
     - even offset address ``{0, set}`` registered beside the macros
   * - S+2
     - top
     - even read clocked into the macros, odd address registered
   * - S+3
     - top
     - even words captured at the macro pins, odd read clocked
   * - S+4
     - top
     - even words registered in the strip, odd words captured
   * - S+5
     - tile
     - even words registered at the tile's north edge, odd words in the strip
   * - S+6
     - tile
     - even adders, odd words registered at the north edge
   * - S+7
     - tile
     - odd adders, even sums wait one register
   * - S+8
     - tile
     - insertion: collision, allocation, counters
   * - S+9 and later
     - tile
     - release match, output registers
   * - S+10
     - tile
     - offset-zero edges with coarse 0 at the pins

Memories
--------

All SRAMs sit behind one wrapper per macro type. BIST pins are tied off,
``A_DLY`` is tied high, and in test mode the memory enable is held low.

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
