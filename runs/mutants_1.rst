Mutants 1: survivors of the bench
=================================

The last mutation checks left three survivors at the tile (bench instance
``dut.u_tile0``) and five at the top. We worked each one through the RTL,
applied it by hand to a scratch copy of the RTL and ran the bench on that
copy in the four-state simulator, and the killed one also in sign-off's own
Verilator harness.
Where the report names one instance, only that instance was mutated (a
renamed copy of its modules); the two top mutants in shared modules
(``tg_sram_256x32`` and ``tg_link_fifo``) were applied to every instance,
which is the harder case.

One survivor can be killed with a legal stimulus and now is. Two change the
ports only within timing that the specification leaves free. The other five
change nothing at the ports.

Results
-------

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - seen at the ports
     - reason, or the run that kills it
   * - tile 7
     - ``tg_group_control.sv:43``, ``state == RUN`` stuck at 1 in
       ``start_soon``
     - yes
     - killed by the ``underrun`` run (see New test)
   * - tile 103
     - ``tg_launch_pipeline.sv:82``, ``stage_valid[4]`` inverted as the load
       condition of ``late_*``
     - no
     - The late context register loads in every clock but S+4 instead of in
       S+4 alone. ``middle_*`` holds vector n from S+3 through S+4, because
       starts are at least two clocks apart, so ``late_*`` takes vector n at
       the end of S+3, keeps it through S+4 and still holds it when the
       adder register samples it at the end of S+5. Any other load is
       replaced before the next stage-5 sample.
   * - tile 104
     - ``tg_group_control.sv:46``, ``!link_reset`` stuck at 1 in ``pop``
     - only as a shift of one clock
     - The mutant still pops vector k when the lclk reset reaches the tile
       (``link_rst_q`` rises) in exactly its pop clock S(k). The result at
       the ports is that of the real RTL with ``lclk_rst_n`` falling one
       tclk later. The specification does not fix the clock at which an
       lclk reset stops the pops, and the model refuses a link reset within
       40 clocks of a pop for that reason, so no bench that is held to the
       model can tell the two apart.
   * - top 7
     - ``tg_tile.sv:51``, ``u_tile3.wake_q`` stuck at 1
     - no
     - The tile clock gate stays open. It closes in the real RTL only in
       IDLE with the prefetch queue and ``pf_valid_q`` empty and ``wake``
       low two clocks before. In that state every gated register either
       keeps its value or is loaded again before it is read: the input data
       registers are read only with their valid bits, the top raises
       ``wake`` early enough for ``pf_valid``, ``burst_start``,
       ``cfg_valid`` and a status read, and the phase and clock counter are
       cleared again on the IDLE to ARMED edge. ``link_rst`` can reach the
       open tile one clock sooner, which IDLE ignores.
   * - top 12
     - ``tg_sram_256x32.sv:15``, ``read_enable`` of ``g_period[1]`` stuck at
       1 at ``A_REN``
     - no
     - With ``A_MEN`` low the macro ignores ``A_REN``. In a period write the
       macro also drives the written word onto ``A_DOUT`` (write-through),
       which reaches ``period_word`` three clocks after the write request.
       No arrival is due then: a group reads no period while its own write
       runs (a config packet executes only with the prefetch idle), and the
       sibling group's arrivals fall on the other slot parity. A read's word
       is captured before the next access can change ``A_DOUT``.
   * - top 22
     - ``tg_burst_sync.sv:47``, ``centre_pulse`` never reset
     - no
     - The register matters only when a tclk reset starts in the one clock
       in which it is high (or at power-up). It then keeps its 1 through the
       reset, and ``burst_start`` pulses once in the first clock after the
       reset ends. Every group is IDLE then, with its FIFO and prefetch
       cleared, and a sync that finds a group IDLE has no effect. No group
       can arm within ten clocks of the reset.
   * - top 93
     - ``tg_link_fifo.sv:94``, ``head_valid`` of ``g_group[3]`` stuck at 1
       in ``not_empty``
     - only in timing left free
     - ``wake`` of group 3 stays high, so tile 3 is never gated and the
       decoder no longer waits three clocks of ``wake`` before it executes
       a config packet. A packet that reaches an idle, gated group executes
       up to two clocks sooner. The specification fixes only its order
       against later words of the group, the model gives its effect on the
       status words 200 clocks, and the FIFO holds at most two words at that
       moment, so ``link_ready`` does not change either.
   * - top 103
     - ``tg_group_control.sv:54``, ``!link_reset`` stuck at 1 in ``pop_due``
       of ``u_tile0``
     - no
     - The term matters only if ``link_rst_q`` is high in the start test
       clock S(k)-1 and low in S(k), since ``pop`` itself is gated by the
       same term. ``state`` is RUN in S(k)-1, so ``link_rst_q`` would have
       to rise in S(k)-1 and fall in S(k), a pulse of one clock. The
       shortest legal ``lclk_rst_n`` pulse (8 tclk and 4 lclk clocks) keeps
       ``link_rst_q`` high for at least eight clocks.

New test
--------

In DISCARD the clock counter keeps running while the phase still holds the
late vector's start, so ``clock_next == phase[23:16]`` holds again 256 clocks
after the late vector's start test. With the state term stuck, the start
test fires there. If a discarded vector sits in the tile's prefetch queue in
that clock, the group pops it: its edges reach the pins, and the removal on
an empty queue wraps the queue count. The existing runs never discard for
256 clocks with vectors flowing at that moment.

The bench allows twelve runs, and both JSON files list twelve, so the test
was added as the last section of the ``underrun`` run (task
``discard_past_wrap``) and the runs lists are unchanged. Group 0 runs a
burst whose first vector has period 64.0 and whose second has 4.0 or 5.0,
and then runs dry. After the underrun a tail of 200 vectors streams through
DISCARD past the clock of the counter's match, and a NOP ends it. The tail
reaches the tile's queue only every second clock, so the section runs twice,
with the match on an even and on an odd clock. The bench picks the second
vector's set from the sync's T0, checks the parity from the model and checks
that the tail still flows 40 clocks after the match. Every edge is compared
with the model, which discards the whole tail, and the group status word is
read at the end of each pass.

.. list-table::
   :header-rows: 1

   * - run ``test=underrun``
     - real RTL
     - tile 7 mutant
   * - ``signoff run ... --only design,bench`` (Verilator)
     - PASS, 16 of 16 items, 1,857 edges over 8,280 clocks
     - FAIL, only ``test=underrun``, 300 mismatches
   * - four-state simulator
     - BENCH PASS, 1,874 edges over 8,280 clocks
     - BENCH FAIL, 300 mismatches

The mutant run was a scratch clone whose ``u_tile0`` alone takes a mutated
copy of ``tg_group_control``. Both simulators fail it at the same clock, in
the first pass (T0 6782), when the popped tail vector's edges reach the
pins, and the other eleven runs pass::

    fail run/test=underrun: BENCH FAIL: test underrun, 300 mismatches, 0 stimulus errors,
    after: MISMATCH at clock 7117: group 0 channel 3 type 3 (T0 6782): valid 1 fine 495, expected valid 0 fine 0

The run grows from 6,380 to 8,280 clocks, and its Verilator wall time from
0.28 s to 0.52 s.

Evidence
--------

- All twelve runs in the four-state simulator pass on the real RTL and on
  each of the seven survivors that are not killed (tile 103 and 104, top 7,
  12, 22, 93 and 103), consistent with the reasons above.
- Tile 104 was shown with a scratch test (not kept) that drops
  ``lclk_rst_n`` a chosen number of clocks ahead of the pop of vector 4 at
  period 32.0, on the real RTL and on the mutant:

  .. list-table::
     :header-rows: 1

     * - pin falls ahead of the pop
       - vectors with edges, real RTL
       - vectors with edges, mutant
     * - 6 clocks
       - 4
       - 4
     * - 5 clocks
       - 4
       - 5
     * - 4 clocks
       - 5
       - 5

- ``signoff run signoff/tg_top.toml --only design,bench`` passes with the
  new section (SIGNOFF PARTIAL, design 14 of 14 and bench 16 of 16 items).

Not checked
-----------

- The full mutation check was not run. The tile 7 mutant was run by hand
  only in ``u_tile0``, as the tile check draws it.
- The not-observable rows rest on the reasoning above and on the bench
  passing. No formal proof was run on them.
- ``signoff run signoff/tg_tile.toml --only design,bench`` was not run. The
  tile's bench is the same bench with the same runs.
