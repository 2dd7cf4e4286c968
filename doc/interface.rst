Interface of tg_top
===================

All figures are for ``CHANNELS = 8`` unless a width is given as a formula.
Channel ``c`` of the block is local channel ``c mod CHANNELS`` of group
``g = c div CHANNELS``. Edge type ``e`` of channel ``c`` is bit ``4c+e`` of
``edge_valid`` and bits ``10(4c+e)+9 : 10(4c+e)`` of ``edge_fine``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``tclk``
     - in
     - 1
     -
     - timing clock, 150 MHz, enters at the southwest corner
   * - ``tclk_rst_n``
     - in
     - 1
     - async
     - tclk-domain reset, active low
   * - ``lclk``
     - in
     - 1
     -
     - link clock, 75 MHz, asynchronous to ``tclk``
   * - ``lclk_rst_n``
     - in
     - 1
     - async
     - lclk-domain reset, active low
   * - ``link_valid``
     - in
     - 4
     - lclk
     - one per group, a word is offered
   * - ``link_ready``
     - out
     - 4
     - lclk
     - one per group, the FIFO takes the word
   * - ``link_data``
     - in
     - 160
     - lclk
     - group ``g`` uses bits ``40g+39 : 40g``
   * - ``sync_start``
     - in
     - 1
     - lclk
     - burst sync for every armed group
   * - ``status_req``
     - in
     - 1
     - lclk
     - status read request (four-phase)
   * - ``status_addr``
     - in
     - 6
     - lclk
     - status register address, stable while ``status_req`` is high
   * - ``status_ack``
     - out
     - 1
     - lclk
     - status read acknowledge
   * - ``status_data``
     - out
     - 32
     - lclk
     - read data, valid while ``status_ack`` is high, held until the next read
       (zero after an lclk reset)
   * - ``status_busy``
     - out
     - 4
     - lclk
     - group is in RUN, DRAIN or DISCARD, through a two-flop synchronizer, so
       it changes at the second or third lclk edge after the tclk edge at
       which the group enters or leaves those states
   * - ``status_alert``
     - out
     - 1
     - lclk
     - OR of the sticky error bits 12:8 of every group word, registered on
       tclk and passed through a two-flop synchronizer, so it changes at the
       second or third lclk edge after the tclk edge that follows the bit's
       change. Bit 13 (``overflow``) is not part of it
   * - ``edge_valid``
     - out
     - ``16*CHANNELS``
     - tclk
     - edge released in this clock, high for one clock
   * - ``edge_fine``
     - out
     - ``160*CHANNELS``
     - tclk
     - fine code of the edge, zero while ``edge_valid`` of that edge is low
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test: clock gates open, macros disabled (table writes are lost),
       reset synchronizers bypassed, memory test held off
   * - ``scan_en``
     - in
     - 1
     - tclk, lclk
     - scan shift enable
   * - ``scan_in``
     - in
     - 32
     - tclk, lclk
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - tclk, lclk
     - chain outputs, tied low in the RTL

Scan chains ``6g`` to ``6g+5`` run through tile ``g`` (tclk). Chains 24 to 28
are the top's lclk chains and chains 29 to 31 the top's tclk chains.

Link word
---------

Every group's link word is 40 bits for every value of ``CHANNELS``. Bit 39
tells a vector (0) from a config packet (1).

Vector
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39
     - 0
   * - 38:32
     - timing set (0 to 127)
   * - ``4c+3 : 4c``
     - control nibble of local channel ``c``; bit ``e`` enables the edge of type ``e``
   * - 31 : ``4*CHANNELS``
     - ignored (channels that are not built)

The edge types are 0 drive on, 1 drive data, 2 drive off and 3 compare strobe.
The block treats all four alike.

Config packet
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39
     - 1
   * - 38:36
     - opcode
   * - 35:24
     - address
   * - 23:0
     - data

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - address
     - data
     - action
   * - 0
     - NOP
     - ignored
     - ignored
     - nothing (serves as a burst terminator)
   * - 1
     - OFFSET
     - 35:33 channel, 32:26 set, 25:24 edge type
     - 15:0 offset, Q4.12
     - writes one offset; a channel at or above ``CHANNELS`` is ignored
   * - 2
     - PERIOD
     - 32:26 set
     - 23:0 period, Q8.16
     - writes the group's period of that set; below 2.0 (``0x020000``) the
       write is dropped and sticky bit ``period_rejected`` is set
   * - 3
     - MODE
     - 24 register
     - 7:0 value
     - register 0 is the channel enable (bit ``c`` for local channel ``c``,
       group word bits 23:16), register 1 the edge type enable (bits 3:0)
   * - 4
     - CLEAR
     - ignored
     - bit 0 clears the group's channel counters, bit 1 its sticky bits
     - clears
   * - 5
     - MEMTEST
     - ignored
     - 3:0 group mask
     - asks for a memory test of the groups in the mask (specification,
       Memory test); the group then holds its FIFO until the session ends.
       A mask without the group's own bit sets sticky ``bad_opcode`` and
       does nothing else
   * - 6 and 7
     -
     -
     -
     - ignored; sticky bit ``bad_opcode`` is set

Unused address and data bits are ignored. A config packet is executed only
while its group is IDLE. It takes effect before any later word of the same
group, so a vector behind a PERIOD or OFFSET write always uses the new value.

Status registers
----------------

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
   * - ``0x00`` to ``0x1F``
     - counters of block channel ``addr`` (group ``addr[4:3]``, local channel
       ``addr[2:0]``); zero for a local channel at or above ``CHANNELS``
     - 31:16 collisions, 15:0 overflows; both saturate at ``0xFFFF``
   * - ``0x20`` to ``0x23``
     - status of group ``addr[1:0]``
     - see below
   * - ``0x24``
     - identification
     - ``0x5447_01NN`` with ``NN`` = ``CHANNELS``
   * - ``0x25``
     - memory test state
     - see below
   * - ``0x26``
     - memory test fail bits
     - one bit a macro, see below; set when the macro's last test found a
       mismatch
   * - ``0x27``
     - memory test tested bits
     - one bit a macro; set when a session that tests the macro has ended
   * - ``0x28``
     - revision
     - see below; ``0x0105_0000`` in release 1.5 as built
   * - others
     - none
     - read zero

Group status word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - state: 0 IDLE, 1 ARMED, 2 RUN, 3 DRAIN, 4 DISCARD
   * - 3
     - armed: the first vector and its period are in the tile
   * - 4
     - busy: RUN, DRAIN or DISCARD (the same as ``status_busy``)
   * - 8
     - sticky ``underrun``
   * - 9
     - sticky ``link_reset``: an lclk reset ended an ARMED or RUN burst
   * - 10
     - sticky ``period_clamped``: set when the prefetch reads a period below
       2.0, which is used as 2.0, also for a vector that is never popped
   * - 11
     - sticky ``period_rejected``
   * - 12
     - sticky ``bad_opcode``
   * - 13
     - sticky ``overflow``: a queue of a channel of the group overflowed
       (from release 1.4.1; see below)
   * - 23:16
     - channel enable (mode register 0), reset value ``0xFF``. It has 8 bits
       at every ``CHANNELS``, and bits at or above ``CHANNELS`` keep what is
       written and enable nothing
   * - 27:24
     - edge type enable (mode register 1), reset value ``0xF``
   * - others
     - zero

Bit 13 sets at the tclk edge at which any local channel of the group adds
an overflow to its overflow counter, which is also the edge at which that
counter rises, and it sets the same way when the counter already stands at
``0xFFFF``. A read that returns the raised count therefore returns the bit
set, when the group word is read after it. A CLEAR with data bit 1 clears
the bit at the edge at which it clears the group's other sticky bits, and a
CLEAR with bit 0 alone leaves it. Should an overflow be added at the edge of
the clear, the bit stays set. A tclk reset clears it, and an lclk reset
alone keeps it. The bit stands in the group words alone: bit 13 of a counter
word (``0x00`` to ``0x1F``) stays bit 13 of the overflow count, and
``status_alert`` does not include it, because no tile pin carries it to the
alert summary. Software tells a die with the bit from one without it by the
revision word: metal revision 1 or later on base layers 1.4, or base
layers 1.5 or later.

Memory test state word (``0x25``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - running: a session is in progress
   * - 7:4
     - held: group ``g`` (bit ``4+g``) has asked for a test whose session
       has not ended
   * - 11:8
     - done: the session that group ``g`` (bit ``8+g``) last asked for has
       ended; cleared when its next request reaches the test controller
   * - ``16+4g+3 : 16+4g``
     - sessions of group ``g`` that have ended, modulo 16
   * - others
     - zero

Macro bits of ``0x26`` and ``0x27``: bit ``4g+m`` is offset macro ``m`` of
group ``g`` (channels ``2m`` and ``2m+1``), and bits 16 and 17 are period
macros 0 (groups 0 and 1) and 1 (groups 2 and 3). Bits of macros that are
not built (``m`` at or above ``(CHANNELS+1)/2``) and bits 31:18 read zero.
A tclk reset clears all three registers. A macro passed its last test when
its tested bit is set and its fail bit is clear.

Revision word (``0x28``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - base-layer revision, major: the release that set the base layers
       (1 in releases 1.4 to 1.5)
   * - 23:16
     - base-layer revision, minor (4 in releases 1.4 and 1.4.1, 5 in
       release 1.5)
   * - 15:8
     - zero
   * - 7:0
     - metal revision: 0 as the base layers were released, raised by each
       change of the metal and via layers alone (1 in release 1.4.1, 0 in
       release 1.5)

The word is a constant of the die. Its base-layer fields are written in the
RTL, and each metal revision bit comes from a cell in the base layers whose
input the metal layers wire to a tie-high or a tie-low cell beside it
(specification, Spare cells and revision). Every read that completes
returns it, the first read after a reset of either domain too.

Status read
~~~~~~~~~~~

The sequencer puts the address on ``status_addr`` and then raises
``status_req``. The block takes one snapshot of the register in tclk, returns
it on ``status_data`` and raises ``status_ack``. The sequencer then drops
``status_req``, the block drops ``status_ack``, and the next read may start.
``status_data`` keeps its value until the next read returns, and is zero
after an lclk reset.

Let ``L`` be the lclk edge that first samples ``status_req`` high, and ``E``
the tclk edge at which the request's synchronizer takes it, the first or
second tclk edge after ``L``. The snapshot is taken in clock ``E + 9``
(60 to 73.3 ns after ``L``), and ``status_ack`` rises with the data at lclk
edge ``L + 8`` (106.7 ns after ``L``). A faster tclk can bring it earlier,
never later. ``status_ack`` falls at the third or fourth lclk edge after the
edge that first samples ``status_req`` low.

The snapshot shows the registers as they are in clock ``E + 9``, except
that the counter words and a group word's bits 13 and 27:16 pass the tile's
status register and show clock ``E + 8``. A snapshot taken in clock
``x + 4`` or later shows every effect of a config packet that its group took
from the FIFO in clock ``x``, and one taken in clock ``x`` or earlier shows
none. Which effects a snapshot of clocks ``x + 1`` to ``x + 3`` shows is
free. A collision or overflow of vector ``n`` is counted in every snapshot
taken in clock ``T0 + S(n) + 11`` or later and in none taken earlier.

Edge outputs
------------

Vector ``n`` of a burst starts at clock ``S(n)``, counted from the burst's
first clock ``T0`` (``S(0) = 0``). Its edge of type ``e`` on channel ``c``,
when enabled, drives ``edge_valid[4c+e]`` high for exactly the clock
``T0 + S(n) + coarse + 10``, with the fine code on the matching ``edge_fine``
bits. The specification gives the edge rule and the queue rules that decide
whether the edge survives.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two edges of one channel and type with the same release clock
     - The later vector's edge replaces the queued one and the channel's
       collision counter counts one. Only the later edge reaches the pins.
   * - More edges than free queue entries
     - Edges take free entries in edge type order, lowest first. Each edge
       that finds none is dropped and counts one overflow.
   * - An entry released in the clock in which a new vector is inserted
     - The entry is still taken in that clock. It is free from the next clock.
   * - A config packet behind a running burst
     - It waits at the FIFO head and ends the burst once the last vector
       ahead of it has started. It is executed after DRAIN, in IDLE.
   * - A config packet at the head of an ARMED group
     - Cannot happen: the prefetch never reads past a config packet, and a
       group arms only on a vector.
   * - Period macro shared by two groups
     - Groups 0 and 2 use even tclk clocks of a free-running slot counter,
       groups 1 and 3 odd ones. Reads and writes of one group never meet the
       other group's accesses, and the order between the groups is free.
   * - A PERIOD or OFFSET write followed by a vector of the same set
     - The vector uses the new value.
   * - A status read across a tclk reset
     - A read whose snapshot was taken before the tclk side entered reset
       (the second tclk edge after ``tclk_rst_n`` falls, or the third where
       the synchronizer takes the pin late) keeps its acknowledge and
       completes with that snapshot, also while ``tclk_rst_n`` is still low.
       Any other read is served once the tclk side leaves reset, with a
       snapshot taken after it. No read is acknowledged twice.
   * - A status read across an lclk reset
     - The read is abandoned. ``status_ack`` falls with ``lclk_rst_n``
       through logic, ahead of the synchronizer, within the same 13.333 ns as
       ``link_ready`` (specification, Resets), and is low while the lclk side
       is in reset. A request that is still high when the lclk side leaves
       reset is served as a new read.
   * - ``sync_start`` while a group is IDLE, RUN, DRAIN or DISCARD
     - Ignored by that group. Every ARMED group starts on the same clock.
   * - A group that arms in the clocks around a burst sync
     - The sync starts every group that is ARMED in clock ``T0 = E1 + 5``
       (specification, Burst sync). A group that arms later waits for the
       next sync.
   * - A late vector (underrun)
     - The burst ends with sticky ``underrun``. Every vector up to the next
       config packet is then discarded.
   * - Counter clear and a counted event in the same clock
     - Cannot happen: CLEAR executes only in IDLE, when no queue inserts.
   * - Sticky ``overflow`` cleared and set in the same clock
     - Cannot happen at the block's ports, for the same reason. At the
       tile's ports the set wins and the bit stays set.
   * - A MEMTEST packet behind a running burst, or with vectors behind it
     - It ends the burst like any config packet and runs in IDLE. The words
       behind it wait in the FIFO until the session ends, and then use
       whatever the tables hold.
   * - MEMTEST packets whose masks differ
     - A session starts only for a mask that every group in it has sent.
       Groups whose mask is never completed wait until an lclk reset.
   * - Two masks complete in the same clock
     - The mask that holds the lowest group starts first and the other
       waits for the end of that session.
   * - A period macro whose partner group did not ask
     - It is not tested, and its partner's traffic goes on undisturbed.
   * - A status read during a session
     - Served with the state of the clock in which the snapshot is taken.
   * - A tclk reset during a session
     - The session stops, the memory test registers are cleared, and the
       tested macros' contents are unknown.
   * - An lclk reset during a session
     - The session runs to its end. Every request whose session has not
       started is cancelled (specification, Memory test).
