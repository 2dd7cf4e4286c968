Design review
=============

Before design work the architecture plan was reviewed by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each row below gives a failing case that the review showed, its
severity, the fix in the specification or the reason for none, and the run
or check that covers it.

Rows 1 to 14 come from the first review of the plan and rows a to e from a
second one. The rows marked C list where the specification departs from the
plan, with the case behind each change. Rows R1 to R5 come from a review of
release 1.1's area reductions of the tile (specification, Area), and rows
T1 and T2 from a review of the top's change that drops the strip
registers. Rows M1 to M14 come from a review of release 1.2's memory test
plan (specification, Memory test) against the requirements and the
specification, rows P1 to P7 from a review of release 1.3's power
reductions (specification, Power) and of their RTL, and rows S1 to S14 from
a review of release 1.4's spare cells, revision register and edge-output
changes (specification, Spare cells and revision). Rows V1 to V5 come from
a review of release 1.4.1's metal-only change (specification, Spare cells
and revision, Release 1.4.1) against the requirements, the specification
and release 1.4's layout. Runs are those of the testbench (Verification
plan in the specification).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Groups 0 and 1 share a period macro and both run at period 2.0 from
       one sync. The period of vector n+2 is needed four clocks after vector
       n pops, but a read takes up to six with the slot wait and the wire
       from the die centre, so a group stalls or uses a stale period.
     - serious
     - The tile keeps four vectors with their periods. A late vector is an
       underrun, decided by the test at ``T0 + S(k) - 1``.
     - ``workload`` (all groups at period 2.0 from one sync, one pop every
       two clocks, no underrun), ``coprime``
   * - 2
     - Period 2.0 with four edges at offset 4.0. Whether an entry freed by a
       release can be reused in the same clock, and the one-clock skew
       between even and odd channels, decide which edges are dropped, so the
       two parities drop differently and the model cannot match.
     - serious
     - Both parities insert in the same clock. Entry lifetime, reuse from
       the next clock, collision before allocation and allocation in edge
       type order are fixed in Event queue.
     - ``overflow``
   * - 3
     - A PERIOD write for set 5 is followed by vectors on set 5. The
       prefetch reads the old period before the write lands, and the whole
       burst runs off the model.
     - serious
     - The prefetch never reads past a config packet, and a config packet
       executes only with the prefetch empty and no read in flight (row C6).
     - ``config_then_run``
   * - 4
     - A start fraction of 0xFFE0 with offset zero rounds up to 1.0, so its
       edge leaves a clock later than other offset-zero edges, and the
       largest sum is exactly 17.0, outside a range below 17.
     - moderate
     - Coarse count 0 to 17, with the fine code wrapping to 0. Latency is
       counted as pin clock minus ``S(n)`` minus the coarse count.
     - ``rounding``
   * - 5
     - At ``CHANNELS = 4`` a link word sized by the channels would be
       24 bits, and a period write (about 34 bits) cannot be encoded.
     - serious
     - The link word is 40 bits for every ``CHANNELS``. Offset macros per
       group are ``(CHANNELS+1)/2``.
     - config smoke run at ``CHANNELS = 4``, outside the sign-off bench
   * - 6
     - Period 4.0 and the FIFO runs dry after vector n. DRAIN sees empty
       queues before vector n's edges are inserted, returns to IDLE and
       gates the clock with an edge still in the pipeline.
     - serious
     - DRAIN lasts at least nine clocks after the last pop and until every
       queue and output register is empty. ``status_busy`` is high
       throughout.
     - ``underrun``
   * - 7
     - Group 0 runs at period 200 and a 40 ns lclk reset clears its FIFO.
       The tile stays in RUN with stale periods, takes the refill as the same
       burst and ignores the next sync.
     - serious
     - The lclk reset, seen in tclk, ends an ARMED or RUN burst with sticky
       ``link_reset`` and clears the prefetch.
     - ``lclk_reset``
   * - 8
     - A tclk reset edge 0.3 ns before a table write clock falls inside the
       write enable's setup and the address hold, and corrupts another set's
       word. The status hold register and the FIFO read side under an lclk
       reset fail the same way.
     - moderate
     - Data registers have no reset, and each domain enters and leaves reset
       on its own clock edges (row b). The minimum pulse is 8 tclk and
       4 lclk clocks.
     - ``tclk_reset`` (tables read back by bursts over the written sets),
       ``lclk_reset``
   * - 9
     - Every zero shifted through a reset synchronizer clears the tile's
       flops, so a shift test fails.
     - moderate
     - In test mode each reset synchronizer passes its reset port straight
       through.
     - scan shift simulation through every chain (``check-scan-tile``,
       ``check-scan-top``), which passes
   * - 10
     - A tile has at least 2,464 flops and the top about 2,600 lclk FIFO
       flops, so 20 chains cannot stay under 600 flops.
     - moderate
     - 32 chains, six per tile and five lclk and three tclk chains at the
       top. The flop estimate of the specification (Scan) still puts tile
       chains near 720 flops and the top's tclk chains near 1,370.
     - scan chain report in the floorplan and scan check (run
       ``scan_balance_1``): the tile chains run on through the top's tclk
       flops, so every tclk chain holds 786 to 791 flops and every lclk
       chain 540 to 541, the even share of 32 chains. The plan's 600 stays
       open.
   * - 11
     - A strip of 150 um holds 240,900 um2 at 62%, but the FIFOs alone
       take about 193,000 um2 and the rest of the top about 167,000 um2.
     - serious
     - Strip about 225 um and die about 2650 x 2165 um, with the outline
       fixed at RTL freeze from the measured area. The estimate of the
       specification (Sizes) puts the strip's cells near 0.46 mm2, so the
       strip may grow to between 235 and 290 um.
     - first top placement (``top_place_1``): the strip had to grow to
       320 um. A strip sized at 62% (264.6 um, run ``top_strip_1``) placed
       at 66.6% and failed shift-mode setup, so the strip stays at 320 um
       and the routed top is at 54.9% (``targets_2``)
   * - 12
     - An offset channel has about 230 usable vertical tracks. One wire per
       macro pin needs 406, and the 216 north-edge wires would add about 20
       to each channel.
     - serious
     - Compact write bus, expanded beside the macros. North-edge signals
       cross only in the end gaps and the period channel. An offset channel
       carries about 171 wires (74%), the period channel about 250 (91%).
     - global route of the top (``top_route_1``): no overflow, the edges
       past the derated capacity lie in the macro channels; detailed route
       with no violation
   * - 13
     - The macros' slow-corner hold of about 1.05 ns on data and mask pins,
       against 0.45 ns from clock to output, needs a delay cell on each of
       2,374 macro input pins, about 8% of the top's cells.
     - moderate
     - Hold delay only on the compact nets before their fan-out, and the
       macro clock pins on an early tap. About 340 delay cells, 1.0% of the
       top's cell area.
     - hold-buffer share (``check-targets``, run ``targets_2``): none in
       the tile, 1.10% of the top's cell area, 0.26% block-wide
   * - 14
     - The two period macros, rotated and stacked, are 833 um tall, 49 um
       more than the macro row, and the die height did not allow for it.
     - moderate
     - The period slot overhangs the strip, and the die height counts it.
     - floorplan check of the top in CI (``top-check``, item
       ``period_stack``), which passes
   * - a
     - Sign-off times the edge outputs from the mean clock arrival, but the
       vernier macros sample on the source clock. With 5.1 ns of insertion
       and the 3.77 ns that the port budget allows from register to pin, an
       edge reaches the pin 8.87 ns after the source edge, past the next
       sampling edge.
     - serious
     - Rule in Clock distribution: tree, output register and wire, plus the
       vernier's setup, within 6.666 - 0.2 ns of the tclk port edge.
     - flat check from the tclk port to every edge pin at both corners
       (``check-targets``): 4.43 ns at slow in run ``targets_1``, so the
       case held. With output registers that drive only their pins and the
       tile's budget taken from the rule, the latest pin is at 3.51 ns at
       slow and 1.46 ns at fast (run ``targets_2``), which passes
   * - b
     - An asynchronous reset clears the FIFO read side while a table write
       is under way, so a macro captures parts of two entries and writes a
       wrong table word.
     - serious
     - Each domain enters and leaves reset on its own clock edges. The tclk
       side stops and clears first, and the lclk write pointers clear only
       after they see it in reset.
     - ``tclk_reset``, ``lclk_reset``
   * - c
     - After an underrun the rest of the failed burst is still in the FIFO,
       and the next sync would play its tail as a new burst.
     - serious
     - DISCARD state, which drops every vector up to the next config
       packet.
     - ``underrun``
   * - d
     - A sequencer cannot tell when every group is armed, and a sync that
       comes too early is ignored without a trace.
     - moderate
     - ``armed`` bit in the group status word. ``status_busy`` is high in
       RUN, DRAIN and DISCARD only.
     - ``sync_rules``
   * - e
     - A falling-edge register at the end of a scan chain takes the bit that
       its neighbour has just shifted in, so the neighbour's captured bit is
       lost.
     - moderate
     - No falling-edge registers, because the compact write bus carries the
       hold delay. Any added later stand at the scan-in end of their chains.
     - the RTL has no falling-edge register; scan shift simulation through
       every chain passes
   * - R1
     - A tile with no core margin at 301 rows: detailed routing leaves 11
       shorts between north-edge Metal4 pins and VDD, where the top rail's
       via stacks meet the TopMetal1 straps, and the rails and Metal5 straps
       that reach the west and east edges become supply pins. A row of
       margin on every side instead needs about 304 rows for 68%, about
       725,000 um2, over the goal.
     - serious
     - A row of margin at the north and south edges and one site at the
       west and east edges: 632.16 x 1137.78 um, 68.4% routed, no routing
       violation.
     - tile floorplan check (``supply_pins``), detailed route, targets check
       (``utilization_tg_tile``); run ``tile_area_2``
   * - R2
     - The top's scan segments rounded every tile chain up to the even
       share. With 3,550 tile flops the top's own three tclk chains came to
       634 and 635 flops against a share of 641.1, more than five short.
     - moderate
     - The chains take the share rounded down or up, and the top's own
       chains take the rounded-up lengths first.
     - top floorplan and scan check (``scan_chain_length``)
   * - R3
     - The even queues' allocation, from the clock counter through the
       decrement to this clock's number, the release compare, the rank tree
       and the grant, became the tile's worst path (-0.81 ns by synthesis's
       estimate).
     - minor
     - None in the RTL. The routed tile meets it, and the specification
       names the path. A registered clock number took 0.11 ns off at
       synthesis, but adds a register whose reset no run can see.
     - tile sign-off timing
   * - R4
     - A copy of the tile without the even channels' event delay passes
       every bench run, because the bench does not judge status reads near
       an insertion. The claim that the tile's ports behave as before clock
       for clock had no test.
     - minor
     - A lockstep run of the tile against release 1.0.1's tile, with that
       copy as its failing case.
     - ``make check-tile-lockstep``, ``make check-tile-lockstep-case``
   * - R5
     - Inside an even queue an entry is valid from ``Q(I)`` and an edge
       waits up to 19 clocks, so an assertion written from the Event queue
       section would fail there.
     - minor
     - The specification says where the queue departs from that section
       (Area, Why the early write is exact).
     - none needed
   * - T1
     - Without the strip registers a strip of 202 um leaves the top at
       60.6% of its core less blocks, outside 62% within a point; a strip
       of 192 um fails setup at global route by 0.688 ns on a detour from
       group 0's FIFO to the period macro.
     - moderate
     - A strip of 192 um with area recovery after the clock tree, which
       also removed the detour: 61.2% routed, setup met.
     - targets check (``utilization_tg_top``); run ``top_area_1``
   * - T2
     - The specification, the constraints' comments and the integration
       notes still named the strip registers, the 232 um strip and the old
       outline.
     - minor
     - Rewritten from the routed run.
     - reading
   * - C1
     - The plan's pipeline table gave a latency of 8. The macro read, the
       capture at the macro pins, the strip register and the tile's
       north-edge register each take a clock.
     - change
     - ``L = 10`` with the pipeline of the specification, within the limit
       of 12.
     - ``workload`` (latency asserted for every edge)
   * - C2
     - The plan asserted resets asynchronously (row b).
     - change
     - Each domain enters and leaves reset on a clock edge of its own.
     - ``tclk_reset``, ``lclk_reset``
   * - C3
     - The plan had no state between an underrun and the next config packet
       (row c).
     - change
     - DISCARD state.
     - ``underrun``
   * - C4
     - The plan armed a group when a vector reached the FIFO head and gave
       the sequencer nothing to read (row d).
     - change
     - A group arms once its first vector and period are in the tile. The
       ``armed`` bit reads it, and ``status_busy`` is low in ARMED.
     - ``sync_rules``, ``status``
   * - C5
     - The plan left open how many clocks ahead a missing vector ends a
       burst.
     - change
     - The burst ends by the test in clock ``T0 + S(k) - 1`` (``K = 1``).
     - ``underrun``, ``workload`` (no underrun at period 2.0)
   * - C6
     - The plan discarded prefetched periods on any period write.
     - change
     - A config packet executes only while the group is IDLE, its prefetch
       queue is empty and no period read is in flight, so there is nothing
       to discard.
     - ``config_then_run``
   * - C7
     - Four prefetched vectors in the tile let the sibling group that waits
       for its period slot fall one clock late at period 2.0, because a
       popped entry is replaced only ten clocks later.
     - change
     - The top holds a fifth vector with its period and pushes it as soon as
       the tile has room.
     - ``workload`` (all four groups at period 2.0 from one sync, one
       accepted vector per group every lclk clock)
   * - C8
     - A write pointer cleared by the lclk side's own reset synchronizer is
       later than the tclk side's reset only by the ratio of the clocks.
     - change
     - The lclk side clears its write pointers only once it sees the read
       side in reset, through a synchronizer of that reset.
     - ``lclk_reset``, ``tclk_reset``
   * - M1
     - The pattern registers changed in the clock after an element's last
       write, at the very edge that samples it. ``A_BIST_DIN`` then moves
       about 0.45 ns after that edge against a hold of up to 1.05 ns, word
       255 takes part of the next pattern, and the hold exception planned
       for those pins would hide it.
     - serious
     - Every element starts after two clocks without access, and its data
       and mask reach the pins with its first access, so they change only
       at the edge that samples the second clock without access. The
       exception then holds, with its reason in the constraints.
     - BIST pin rule in every probe bench run,
       ``make check-bist-pin-rule-case``
   * - M2
     - One ``A_BIST_EN`` for the period stack. Mask 0x3 tests period macro
       0, macro 1 switches to its BIST port as well, and a PERIOD write of
       group 2 during the session stores the test pattern.
     - serious
     - ``A_BIST_EN`` has a register beside each macro and follows only
       that macro's own selection. The pattern registers stay shared.
     - ``memtest`` (mask 0x5 with groups 1 and 3 running bursts through
       the session, edge for edge), ``memtest_rules`` (masks 0x3 and 0xC)
   * - M3
     - About 60,000 um2 of test logic on the top's 927,401 um2 of rows
       gives 67.7% against 62%, and the offset channels, held to 50% at
       placement, have no room for it beside the macros.
     - serious
     - The compare checks the read word against the data pattern, which
       drops the expected-word decoders, and the strip grows as the cells
       need, with the outline recorded at the RTL freeze.
     - run ``top_memtest_1`` (synthesis area, utilization and die area)
   * - M4
     - The period channel would carry the broadcast and the fail flags on
       top of its planned 250 of 274 tracks.
     - moderate
     - None in the plan: the broadcast is one 22-bit operation from the
       controller to a stage register for each half of the macro row,
       which also serves that half's period macro, and 18 fail flags come
       back. Global routing decides, and routed without overflow at the
       kept strip.
     - run ``top_memtest_1`` (global-route overflow and congestion)
   * - M5
     - With the expected pattern loaded together with the write pattern in
       the gap clock, the last reads of an element are compared with the
       next element's word, and every good macro fails.
     - moderate
     - The compare fields travel behind their read, in step with
       the capture register, and the data pattern stays for two clocks
       without access after the element.
     - ``memtest`` and the three ``memtest_fault`` runs (fault-free macros
       never fail), compare rule at the pins in every probe bench run,
       ``make check-compare-rule-case``
   * - M6
     - The Liberty gives ``A_BIST_EN`` no timing arc and 3.9 fF, while the
       LEF's antenna data suggest a large internal net, and the plan let it
       fall one clock after the last access.
     - moderate
     - ``A_BIST_EN`` rises three clocks before the first access and falls
       two clocks after the last. We add no load of our own guessing to the
       kit's view, and the specification states that its timing rests on
       these margins.
     - ``A_BIST_EN`` against the accesses and the BIST pin rule in every
       probe bench run
   * - M7
     - An lclk reset during a session resets the prefetch and the FIFO read
       side. If the hold lived there, a vector written after the reset
       would be popped and its period read would meet the test.
     - moderate
     - The hold is a register of its own in the slice that only a tclk reset
       or the session's end clears.
     - ``memtest_lclk_reset``
   * - M8
     - An lclk reset seen in the clock in which a mask completes could
       start the session and cancel its requests at once.
     - moderate
     - No session starts while the lclk reset is seen in tclk, and a
       request that reaches the controller then is cancelled in the next
       clock.
     - ``memtest_lclk_reset_edge``, which moves the reset pin's fall one
       tclk clock at a time across mask 0011's completion; one offset meets
       the completing clock with the reset seen, and the run fails on an RTL
       copy whose start ignores the reset
   * - M9
     - The done bit from the last session stays set while a new MEMTEST
       packet is still in the FIFO, so a poll cannot tell the two results
       apart.
     - moderate
     - Register 0x25 counts each group's finished sessions, and the
       sequencer polls until the count changes.
     - ``memtest`` (0x25 read during the session against the model)
   * - M10
     - The functional data and mask pins and the functional side of the
       macro's input multiplexer are tested by neither the memory test nor
       scan.
     - moderate
     - None: the test runs through the BIST port. The specification lists
       these pins as untested.
     - open
   * - M11
     - Masks can wait on each other in a ring, or a group can wait for a
       partner whose burst needs a sync that the waiting group never arms
       for. Only an lclk reset ends it.
     - moderate
     - The sequencer's rules in the specification: the same mask to every
       group of it, and no MEMTEST packet behind vectors whose sync needs a
       group of the mask. The controller stays without a reject path.
     - ``memtest_lclk_reset`` (an lclk reset cancels a waiting request)
   * - M12
     - The kit's models have no faults, so no run could raise a fail bit
       and every mutant of the compare would survive.
     - moderate
     - A fault planter bound to the macros in the probe bench, two classes
       a run.
     - ``memtest_fault`` with ``+fault=stuck_at,transition``,
       ``+fault=address,word_coupling`` and ``+fault=bit_coupling,write_mask``
   * - M13
     - Words behind a MEMTEST packet keep the held tile's clock running for
       the whole session.
     - minor
     - Words behind a held packet are no reason to wake the tile.
     - ``memtest_tclk_reset`` (the held groups' tiles stay stopped)
   * - M14
     - The specification still said that nothing else enables a period
       macro, that a word below 2.0 comes only from an unwritten word, and
       that a tclk reset keeps every table.
     - minor
     - Rewritten.
     - reading
   * - P1
     - The tile's free clock feeds the side gates of the queues and the
       counters as well as the root gate, and the tree builder put one more
       stage ahead of the root gate. In a first layout the latest edge pin
       came 96 ps later at slow (1.844 ns from the tile's clock pin against
       1.748 ns), which would leave under 30 ps of the edge outputs' 124 ps.
     - moderate
     - The side gates take the free clock through a buffer of their own
       (``clock_side``), and the tree is built balanced, with no skew on
       purpose, of inverters and the strongest buffer (specification,
       Power). The output registers' clock still comes later than in
       release 1.2: the latest edge pin takes 3.761 ns at slow against
       3.646 ns, within the 3.77 ns rule (run ``power_layout_1``).
     - ``make check-targets`` (every edge pin within 3.77 ns of the tclk
       port at both corners), ``make check-flat-timing``
   * - P2
     - The plan's estimates missed the block goal: 264.87 mW less 43.9 mW
       at the macros and 4 x 4.6 mW in the tiles gives 202.6 mW. The
       tile's gates open in 37% to 40% of the root clock's edges in
       ``workload``, not in half of the run's clocks.
     - moderate
     - The counters' gates were added, and the savings are restated from
       the measured figures (run ``power_2``).
     - sign-off power goals on ``workload`` (tile at most 24.0 mW, block
       at most 200 mW)
   * - P3
     - A stopped tile draws the free clock's buffers and the side gates'
       clock pins in every clock, about 0.3 mW, where release 1.2 drew
       about 0.1 mW. The memory test's configuration named 0.0 mW for it.
     - minor
     - The memory test's configuration names the figure of the tile's own
       run with its clock stopped, and a check compares the two.
     - the memory test's power step of ``make signoff`` and
       ``make release`` (``flow/check_tile_idle_power.py``)
   * - P4
     - No test observes the side gates' enable logic. ``test_mode`` opens
       every gate in shift and capture, so scan never sees the enables, and
       a stuck-at-1 on an enable changes no value. The tile's mutant run
       has a survivor (``!rst_n`` stuck at 1 in the queues' copy of the
       root enable).
     - minor
     - None for scan: a closed gate loses the first edge of any burst, and
       a copy whose entry enable came a clock late failed ``workload``. The
       queues' survivor is equivalent, since an edge arrives at a queue only
       with its group out of IDLE, when the root enable is high, and the
       counters' survivor (row P7) is equivalent inside the top. No run of
       the design's bench can tell either apart, and no proof of them was
       made.
     - ``workload``, the top lockstep against release 1.2, sign-off
       mutants of ``tg_tile``
   * - P5
     - The documents did not follow the change: the tile freeze in the
       outline section, the Reductions table's row on the output
       registers, the enables' sources, the top's register banks' figure,
       the one gate per tile in Clock gating and the Verification plan,
       and the integration notes' power section.
     - minor
     - Rewritten.
     - reading
   * - P6
     - A simulator that starts from a random state could leave a channel's
       counters unreset. The tile's ``rst_n`` comes from the top's reset
       synchronizer, whose flops have no reset. When both start low,
       ``rst_n`` never falls, so the asynchronous reset acts only at a clock
       edge, and the counters' gate opened only for a clear or a pending
       event. In two-state runs with random starts 2 of 12 seeds read
       nonzero counter words after reset. Four-state runs and silicon are
       not affected.
     - moderate
     - The counters' enable also holds ``!rst_n``, as the root gate's does,
       so the counters take an edge in reset in every simulator. Outside
       reset the enable is unchanged. With the change every seed matched
       release 1.2.
     - the sign-off's gate simulation (random starts on both netlists),
       ``overflow`` (every counter read before its first clear)
   * - P7
     - The counters' copy of the root enable stuck at 1 opens their gate on
       a clear or a pending event alone. At the tile's ports it shows if
       ``wake`` falls in the clock in which ``cfg_valid`` carries CLEAR, so
       that the root gate closes with ``cfg_valid_q`` still high. The top
       never gives that stimulus, since the packet at the FIFO head is a
       wake reason in the clock in which it executes, so no run of the
       design's bench can reach it.
     - minor
     - None in the RTL. The term keeps the counters' edges a subset of the
       root gate's, which the tile's clock probe and row P4 rely on. The
       survivor is listed with the queues' survivor of row P4.
     - sign-off mutants of ``tg_tile``; ``overflow`` and the top lockstep
       against release 1.2
   * - S1
     - Spare flops with their clock pin on a tie are unclocked registers,
       which the sign-off's check of the constraints fails at both levels
       (18 in the tile's first routed layout).
     - serious
     - Each spare flop's clock joins the nearest leaf net of the built tree
       with room under the fanout limit (``clock_spare_flops``), so no
       register stands unclocked and a flop used by a change comes clocked.
       Its data and reset stay tied, so it has no timed path.
     - sign-off ``structure`` and ``constrained``; ``check_spares`` at each
       level's last stage; the early sign-off in CI now reads the spare
       stage's DEF
   * - S2
     - The top's first site query gave 69 clusters, 2% of its cells, 13 of
       them in the strip south of the tiles where only port buffers stand,
       and the top would have left its 62% band.
     - serious
     - The query leaves out buffers, ties, diodes and port buffers, a flop
       stands in every second cluster, and the top's outline takes two more
       rows in the strip (228 to 235.56 um, die 2663.52 x 2196.18 um,
       5,849,609 um2, under the 5,850,000 um2 goal).
     - ``make check-targets`` (utilization of both levels); the spare
       stage's report
   * - S3
     - The first routed tile with spare cells came to 69.7% of its core,
       out of its 68% band.
     - moderate
     - Lighter clusters with shared ties, 15 clusters on the tile's 155 um
       grid (0.42% of its cells), and the repair on the global routes held
       under 68.8% (run ``spares_layout_1``).
     - ``make check-targets``
   * - S4
     - A copy of the root gate for the edge registers put a clock gate
       directly on the tile's ``tclk`` port, the shape that failed the port
       buffer rule for ``rst_n`` in release 1.1.
     - moderate
     - The copy was dropped, and the hand-built free clock net sits behind
       a buffer of the pin's own (``clock_input``).
     - sign-off ``electrical`` (port buffers)
   * - S5
     - A metal-only change could not run: the ECO stage stops on
       ``dont_touch`` nets, which every tie and revision net is, editing
       ``rtl/tg_revision.sv`` in place rebuilds the base layers, antenna
       repair adds cells, and a change inside a tile needs the top's
       revision raised too.
     - serious
     - A metal-only stage of its own (``flow/lib/metal_eco.tcl``) lifts
       ``dont_touch`` for its edits only and refuses any added, removed,
       moved or resized cell. RTL and bench changes are a patch in ``eco/``
       applied to a copy. The spare diode takes an antenna fault. The
       integration notes say that any metal change raises the top's metal
       revision.
     - ``make rehearsal-tile rehearsal-top`` with the sign-off's
       ``[frozen]`` check; ``make rehearsal-tile-case``
   * - S6
     - A reconnection to a spare 150 um away can pass the antenna ratio
       (a spare flop's D allows about 109 um of minimum Metal2 or Metal3),
       and a metal-only change can add no diode.
     - moderate
     - Each cluster holds a spare diode (``sg13g2_antennanp``), and the
       metal-only stage checks antennas after its route.
     - the rehearsals' antenna check and the sign-off's ``antenna``
   * - S7
     - Nothing at the end of the flow guarded the revision bits, and a bit
       folded to 0 reads like an intact one.
     - moderate
     - The top's last stage checks each bit's buffer, its two ties beside
       it, the buffer's input on one of them and its output read, and
       prints the revision as wired (``check_revision_bits``). The top's
       rehearsal reads 1 after the change.
     - ``flow/tg_top/finish.tcl``; the top rehearsal's bench
   * - S8
     - The revision buffers' output nets were ``dont_touch`` too, so a
       repair of the status logic behind them would stop the ECO stage.
     - minor
     - Only the tie nets are ``dont_touch``.
     - the top's ECO stage
   * - S9
     - The specification still said that a test access reaches both pin
       sets and that the output registers stay behind the root gate alone,
       and the memory test's recorded power would no longer hold.
     - moderate
     - Rewritten (Memory test, Power, Clock gating, Edge outputs), and the
       memory test's figures recorded again.
     - reading; the record items of ``tg_top_memtest``
   * - S10
     - The area and power accounts stop on cells they cannot class (spare
       cells, clock cells of new names).
     - minor
     - Spare cells are a unit and class of their own, revision bits count
       with the status logic, and delay cells in the clock path with the
       tree.
     - ``make tile-area``; ``flow/power_account.py``
   * - S11
     - The edge registers sized up at placement were sized down again by
       the repair after the tree (247 of 352).
     - minor
     - Dropped. The edge port buffers stand beside their registers and
       drive the wire to the pin instead.
     - ``make check-targets`` (edge outputs)
   * - S12
     - The failing case of the port-select rule was not in CI.
     - minor
     - Added (``port_select_case``).
     - CI
   * - S13
     - The specification said that a read of ``0x28`` returns the word in
       a reset, where no read completes in an lclk reset.
     - minor
     - Rewritten: every read that completes returns it.
     - ``lclk_reset``, ``tclk_reset`` (a read of ``0x28`` first after
       each reset)
   * - S14
     - Every tie is a tie-low, so a fix that needs a 1 takes an inverter,
       and the last stage checked neither ``dont_touch`` nor places.
     - minor
     - A tie-low through one of the cluster's two inverters gives a 1.
       ``check_spares`` checks ``dont_touch``, and the spare stage stops if
       a cluster legalizes more than 10 um beyond its radius.
     - ``check_spares``; the spare stage's report
   * - V1
     - The plan moved cluster 14's spare flop to ``clknet_leaf_57__00014_``,
       a leaf of the tile's gated clock that drives eight registers. The
       ninth load breaks the kit's fanout limit of eight, and the sign-off's
       electrical check failed on it in every mode and corner. Of the 208
       leaves of that clock, 206 drive eight loads, and the two with seven
       stand 538 and 698 um away.
     - serious
     - The sticky register is cluster 4's flop, whose leaf after the tree
       (``clknet_leaf_94__00014_``) is already a leaf of the gated clock, so
       no clock pin moves. The metal-only stage now stops on any new slew,
       capacitance or fanout violation.
     - run ``metal_1_4_1``; sign-off ``electrical`` and ``frozen`` (the
       clock tree is kept); ``make metal-eco-case`` (case ``fanout``)
   * - V2
     - The plan said that the scan test neither sets nor reads the spare
       flop. ``u_status.status_word[13]`` is on a chain and captures the
       flop's output whenever the captured select is 8, so a pattern
       generator that takes the block for full scan sees an unknown there.
     - moderate
     - The specification says that the tile is full scan except for this
       flop, which a pattern generator must take as a non-scan cell, and
       gives the faults that only the functional tests reach. The scan
       description lists the flop as unscanned.
     - the scan description (``unscanned spare_4_flop``); ``make
       check-scan-tile``
   * - V3
     - The RTL carries the change in place, where the requirements keep a
       frozen design's RTL as it is and put an ECO's RTL change into a
       patch, so a flow from ``rtl/`` would lay out release 1.4.1's logic on
       new base layers.
     - moderate
     - None in the RTL, by the job's terms: release 1.4.1's RTL carries the
       change, and release 1.4's RTL and scripts stay as they are at its
       own commit, from which ``make base-1-4`` rebuilds its database and
       checks it against its MANIFEST. With ``LAYOUT_BASE`` set, the
       default, no layout stage reads ``rtl/``: the stages up to the ECO
       are copies of release 1.4's, and only the equivalence reference is
       synthesized from it.
     - ``make base-1-4``; sign-off ``frozen`` against release 1.4's DEFs;
       ``make check-base-views``
   * - V4
     - The top's change rested on an evaluation of the snapshot's cone
       alone. No equivalence proof of the changed top had been run.
     - minor
     - The review proved the trial top equal to the changed RTL, and release
       1.4's top different from it at ``status_data[13]``. The sign-off's
       ``equiv`` and ``rtl`` checks and ``make check-equiv-top`` run on
       each build.
     - sign-off ``equiv`` and ``rtl`` of ``tg_top``; ``make
       check-equiv-top``
   * - V5
     - Figures of the plan were off: the clock leaf's distance (34 against
       31 um) and the distance of ``w7`` (the rows' spacing, not the
       cells'). Seven of the tile's eight spare flops sit on leaves of
       channel gates, a trap for the next change.
     - minor
     - The distances are now taken cell to cell from the layout. The
       integration notes say which spare flop is on the gated clock and
       that a change must check the leaf of the flop it takes.
     - run ``metal_1_4_1``
