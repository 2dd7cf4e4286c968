Mutants 2: tile clocks, period macro reads and the top's last survivors
=======================================================================

The mutant check at the top left five survivors (``mutants_1``). Three of
them change the tile clocks or the period macro accesses, which the
specification did not pin down. We stated both in the specification and
check them now in a probe bench, which catches the three. The other two
change nothing at any point that the specification defines, and we proved
each equal to the RTL. The same work gave the bench a test of the
never-written period word and removed the difference between the two
simulators in the ``underrun`` run.

The RTL is unchanged (frozen at d6e633f). Mutant numbers are those of the
sign-off report of the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - sign-off mutant check
     - before
     - after
   * - top, all modules
     - 27 of 30 (survivors 7, 12, 22)
     - 29 of 30 (survivor 22, proved equal)
   * - top, control logic
     - 18 of 20 (survivors 93, 103)
     - 19 of 20 (survivor 103, proved equal)
   * - top, the design's own bench alone (what binds at a release)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20 (90% each)
   * - tile, all modules and control logic
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (tile survivors 103 and 104, as in ``mutants_1``)
   * - top coverage
     - passes
     - passes, 99.6% of lines and 99.5% of branches (the same by the design's own bench alone)

Runs, with ``-j 4``:

- ``signoff run signoff/tg_top.toml --only lock,design,bench,mutants``:
  15 min 31 s before (mutants 930 s), 15 min 53 s after (mutants 952 s).
- ``signoff run signoff/tg_tile.toml --only lock,design,bench,mutants``:
  6 min 26 s (mutants 385 s).
- ``signoff run signoff/tg_top.toml --only coverage``: 5 min 48 s.
- ``make check-mutant-proofs`` (both miters and four proofs): 30 s.

Lines from the last top run::

    PASS  mutants      2 of 2 items passed, 952 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 22 (all): rtl/tg_burst_sync.sv:47: u_burst_sync.centre_pulse is never reset
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 103 (control): rtl/tg_group_control.sv:54: '!link_reset' stuck at 1, in the logic of u_tile0.u_control.pop_due

What the specification now says
-------------------------------

Clock gating. The top registers wake and the tile registers it once more
ahead of its gate, so a wake reason that holds in clock ``t`` opens the gate
for edge ``t+3``, and an idle tile's clock has its last rising edge three
clocks after the last reason. The section also shows that the clock runs
before every access a reason leads to (a FIFO word, burst sync at ``E1+5``,
a status snapshot).

Period prefetch. Each vector taken from the link FIFO is read exactly once
from its group's period macro, in the group's slot, with ``A_MEN`` and
``A_REN`` high and ``A_WEN`` low. A period write never raises ``A_REN``, and
nothing else enables the macro. The period is bits 23:0 of the word, so a
never-written word counts as below 2.0 when bits 23:17 are zero.

Probe bench
-----------

The tile clocks and the macro pins lie inside the design, and the
sign-off's design check fails a bench that reaches inside ``dut``. The
checks therefore run in a second bench of the top (``[[extra_bench]]`` in
``signoff/tg_top.toml``): the same ``tb/tg_tb.sv`` built with
``TG_BENCH_PROBES``, plus ``tb/tg_probes.sv``, which binds a probe to every
``sg13g2_slgcp_1`` and to every ``RM_IHPSG13_1P_256x32_c2_bm_bist``. The
binds find their cells by module, so the same bench builds on the RTL and
on the sign-off's flattened mutant netlist, where only cells and macros
keep their instances. The probes pass what they see to the bench through a
package. The design's own bench is unchanged in what it reads.

Its runs are ``clock_gate`` and ``period_clamped`` (new, probe bench only)
and ``idle_wake``, ``underrun``, ``lclk_reset`` and ``tclk_reset``. They take
1.4 s together in Verilator. An extra bench does not count at a release, so
there the top stays at 27 of 30 and 18 of 20, above both bars.

- Tile clocks. While a group is idle by every account the bench has (model
  IDLE and quiet, nothing sent or on offer, no reset within 64 clocks), the
  bench predicts each rising edge of the tile's gated clock from the wake
  reasons it can time exactly at the ports (burst sync pending in
  ``E1+2`` to ``E1+3``, a status read pending for eight clocks, the first
  link word), and compares edge for edge. ``clock_gate`` also checks a
  period write to an idle group: every edge from three clocks after the word
  shows in tclk to one clock after the macro takes the write, and no other.
- Period macros. Every access at the macro pins must be the next one that
  its group's link words call for, in order (a read of the vector's set, or
  a legal period write outside test mode). A read and a write together, or
  an enable with neither, fails. Words that a reset cleared from a FIFO are
  skipped, and an access still due at the end of a run fails.

Survivors
---------

Top 7: ``tg_tile.sv:51``, ``u_tile3.wake_q`` stuck at 1.

.. list-table::
   :header-rows: 1

   * - test or proof
     - result
     - run
   * - tile clock check (``clock_gate``)
     - caught: ``MISMATCH at clock 372: tile 3 clock rose at edge 372, its
       wake reasons say stop``
     - sign-off mutant check, ``tg_tb.test=clock_gate``

Top 12: ``tg_sram_256x32.sv:15``, ``read_enable`` of ``g_period[1]`` stuck
at 1 at ``A_REN``.

.. list-table::
   :header-rows: 1

   * - test or proof
     - result
     - run
   * - period macro access check (``clock_gate``)
     - caught: ``MISMATCH at clock 44: period macro 1 enabled at address
       0x50 with read 1 and write 1``
     - sign-off mutant check, ``tg_tb.test=clock_gate``

Top 22: ``tg_burst_sync.sv:47``, ``u_burst_sync.centre_pulse`` never reset.

.. list-table::
   :header-rows: 1

   * - test or proof
     - result
     - run
   * - equivalence checker, synthesized mutant against the RTL of the top,
       both after the reset (mode ``reset``, ``race: hold``, unset registers
       coupled)
     - no answer (exit 2): "no relation between the registers was found";
       "runs made the suspect cell differ, but no register took the
       difference"
     - ``make mutant-equiv-attempt``, 4 min 48 s
   * - sequential proof of the whole top, tiles and macros cut out at their
       pins, functional mode
     - equivalent
     - ``make check-mutant-proofs``, 1 s
   * - the same proof with ``test_mode`` free
     - not equivalent (as it must be)
     - ``make check-mutant-proofs``, 0 s

Top 93: ``tg_link_fifo.sv:94``, ``head_valid`` of ``g_group[3]`` stuck at 1
in ``not_empty``.

.. list-table::
   :header-rows: 1

   * - test or proof
     - result
     - run
   * - tile clock check (``clock_gate``)
     - caught: ``MISMATCH at clock 372: tile 3 clock rose at edge 372, its
       wake reasons say stop``
     - sign-off mutant check, ``tg_tb.test=clock_gate``

Top 103: ``tg_group_control.sv:54``, ``!link_reset`` stuck at 1 in
``pop_due`` of ``u_tile0``.

.. list-table::
   :header-rows: 1

   * - test or proof
     - result
     - run
   * - equivalence checker, synthesized mutant tile against the tile's RTL
       after the reset
     - not equivalent (exit 1) at ``pf_taken`` in frame 110: the checker
       takes ``link_rst`` free, and a one-clock link reset shows the mutant.
       It has no way to state the pulse rule.
     - by hand, 57 s
   * - sequential proof of the group control, with ``link_reset`` held for
       at least two of its clocks
     - equivalent
     - ``make check-mutant-proofs``, 2 s
   * - the same proof with one-clock link resets
     - not equivalent (as it must be)
     - ``make check-mutant-proofs``, 0 s
   * - sequential proof of the whole tile, with ``link_rst`` held for at
       least eight tclk clocks at its port
     - no answer: ``Networks are UNDECIDED`` after 2,057 s, which fails
     - ``make mutant-proof-tile``, 36 min

The proofs
----------

The equivalence checker compares a netlist with an RTL reference, with
constants and one reset at the start as its only input rules. We ran it on
mutant 22 by hand in several modes before ``mutant-equiv-attempt`` took the
last of them:

.. list-table::
   :header-rows: 1

   * - mode
     - verdict
     - time
   * - ``reset``
     - not equivalent (exit 1), with a witness in which a tclk edge meets
       the end of the tclk clear, which the synchronizer's register rules out
     - 18 s
   * - ``reset``, ``race: hold``
     - no answer (exit 2)
     - 4 min 7 s
   * - ``reset``, ``race: hold``, ``unset_registers: coupled``
     - no answer (exit 2)
     - 4 min 4 s
   * - ``settled``, ``race: hold``
     - no answer (exit 2)
     - 6 min 2 s
   * - ``replace``, ``race: hold``
     - no answer (exit 2)
     - 5 min 43 s

Mutant 103 is not equivalent unless a link reset lasts more than one clock,
and the checker cannot be told that. We therefore used Yosys and its ABC as
the smallest proof of our own (``tests/mutants``):

- ``make_mutant.tcl`` copies the RTL and applies the mutant as the sign-off
  draws it. The reference that synthesis writes of the copy differs from
  the RTL's in exactly that cell (``$adff`` to ``$dff`` for mutant 22).
- ``miter.tcl`` builds a miter of the RTL and the copy, both from a start
  of zeros as the sign-off's own prover assumes. Black boxes are cut out:
  their inputs are compared and their outputs shared. The two sides meet by
  port name, so the script refuses a port that one side lacks or whose name
  synthesis made up.
- For mutant 22 every register outside the burst sync, the tclk reset
  synchronizer and the four wake registers is cut out the same way, so both
  designs share its state and the miter compares what each would load into
  it. The two tops then stay equal in every clock if the miter holds. Any
  other register that read ``pending`` would show up there as a shared
  register whose inputs differ.
- ``aiger.tcl`` puts the miter into its environment (``top_env.sv``,
  ``group_env.sv``) and turns every clock into an input, so tclk and lclk
  take every order of edges. ABC then runs ``&scorr`` and ``dprove``.

The input rules are those of functional mode. For mutant 22 it is
``test_mode`` low, which keeps the tclk reset behind its synchronizer, so
it can never assert and release between two tclk edges. The sign-off's
prover leaves ``test_mode`` free, and so cannot decide it. For mutant 103 it
is a ``link_reset`` of at least two clocks of the group. A link reset holds
the tile's ``link_rst`` for at least eight tclk clocks (the specification's
minimum pulse, through a synchronizer and one register on the free-running
clock), and ``link_rst`` is itself a wake reason, so the tile's clock runs
through it. That step rests on the RTL and the wake rule, not on the proof,
which is why the whole-tile proof was tried.

The never-written period word
-----------------------------

``period_clamped`` (probe bench) preloads never-written words into both
period macros' models before any access, for every group: 0x0001_8000,
0xA500_0000, 0x5A01_FFFF and 0x0000_0001 (below 2.0, some with the unused
byte set) and 0x0000_0000, 0xFF01_0000, 0x3C03_4000 and 0xC304_0001 (two of
them 3.25 and 4.0, used as they are). The model takes the same words. Each
group runs six vectors at 2.0, a vector on the low word and forty more on
the three sets, twice, with a CLEAR of the sticky bits between. Every edge
and every status word agrees with the model: 5,369 edges over 4,297 clocks,
86 status reads, in both simulators.

The RTL sets sticky ``period_clamped`` when the word is read, up to five
vectors ahead of its start and, for the first vectors of a burst, before
``T0``. The model sets it at the vector's start, give or take eight clocks.
A burst that starts on a never-written word therefore shows ``status_alert``
early against the model. The test keeps six vectors at 2.0 ahead of the
first clamped one, and the model's timing stays open.

The two simulators
------------------

The ``underrun`` run gave 1,874 edges in the four-state simulator and 1,857
in Verilator over the same 8,280 clocks. The stimulus differed: the bench
drew two random numbers in one call, as in ``vector_word(7 - 2 *
random_below(2), random32())``, and the simulators evaluate a call's
arguments in opposite orders (Verilator the last first). Six runs had such
calls. The bench now draws each number in a statement of its own, in the
order Verilator took, so Verilator's stimulus is unchanged and the
four-state simulator now matches it.

The link drivers also drew their bubbles from the tests' stream, from a
process that wakes at the same falling lclk edge as a test. That order is
free too, so the bubbles now take a stream of their own. Only the
``random`` run uses bubbles, and its stimulus changed.

.. list-table::
   :header-rows: 1

   * - run
     - four-state before
     - Verilator before
     - both after
   * - ``workload``
     - 94,489 edges, 5,161 clocks
     - 94,277, 5,161
     - 94,277, 5,161
   * - ``coprime``
     - 812,235, 42,433
     - 812,958, 42,433
     - 812,958, 42,433
   * - ``underrun``
     - 1,874, 8,280
     - 1,857, 8,280
     - 1,857, 8,280
   * - ``tclk_reset``
     - 2,669, 4,391
     - 2,653, 4,391
     - 2,653, 4,391
   * - ``status``
     - 3,431, 15,665
     - 3,406, 15,655
     - 3,406, 15,655
   * - ``random +seed=3``
     - 5,453, 8,182
     - 5,460, 8,128
     - 6,427, 8,052

The other six runs already agreed. Every run of both benches passes in both
simulators, with the same figures.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - first failure
   * - tile clock, idle groups
     - mutants 7 and 93; a scratch tile whose gate takes ``wake`` in place
       of ``wake_q``
     - ``tile 3 clock rose at edge 372, its wake reasons say stop``;
       ``tile 0 clock rose at edge 388``
   * - tile clock, period write
     - a scratch slice that holds wake one clock longer, idle check off
     - ``tile 0 clock rose at edge 650 for a period write, outside edges 646
       to 649``
   * - period macro access order
     - mutant 12; a scratch wrapper with address bit 0 inverted; a phantom
       read expected for every NOP
     - ``read 1 and write 1``; ``write of group 0 set 81, expected a write
       of set 80``; ``read of group 0 set 41, expected a read of set 0``
   * - accesses still due at the end
     - the phantom read, in ``clock_gate``
     - ``group 0: 1 period macro accesses never came``
   * - ``period_clamped``
     - a scratch prefetch that never clamps
     - ``status_alert is 0, expected 1``
   * - mutant proofs
     - each proof with its input rule dropped
     - ``Networks are NOT EQUIVALENT``
   * - port names of the miter
     - a copy of the group control with one more output
     - ``miter: the two sides have different ports``

The scratch inputs were copies in the build folder and are not kept.

Not checked, and open
---------------------

- Mutant 103 is proved on the group control alone. The whole-tile proof
  ends undecided (above), and the cut that proves mutant 22 on the whole top
  did not carry over to the tile: there the tools name some registers
  differently on the two sides, which breaks the sharing by name. The step
  from the tile's port to the group's two-clock rule rests on reading.
- The model's timing of sticky ``period_clamped`` differs from the RTL's, as
  above.
- The probe bench does not run at a release, and the gate-level runs use
  the design's own bench only.
- The four-state runs were made by hand, with the kit's SRAM models,
  ``tb/tg_gate_cell.sv`` and the RTL, and for the probe bench
  ``tb/tg_probes.sv`` and ``+define+TG_BENCH_PROBES``. No make target runs
  them.
