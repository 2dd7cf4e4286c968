Mutants 3: the link reset rule of the pop_due survivor
======================================================

Mutant 103 of the top (``tg_group_control.sv:54``, ``!link_reset`` stuck at
1 in ``pop_due`` of ``u_tile0``) was proved equal to the RTL under an input
rule: the group control's ``link_reset`` lasts at least two of its clocks
(``mutants_2``). The step from the reset pins to that rule rested on reading
the RTL. We now check the rule at each tile's ``link_rst`` port and at each
group control in the probe bench, and prove it from the pins over the whole
top.

The rule as it stood does not hold. A link reset that overlaps the end of a
tclk reset leaves only its tail after ``rst_n`` rises, and that tail can be
one clock long at every tile port and at every group control. Both reset
pulses still meet the specification. The tail is harmless to the mutant,
because the prefetch queue is empty in that clock and no pop can be due, so
we restated the rule and proved the mutant again under it. The RTL is
unchanged (frozen at d6e633f).

.. list-table::
   :header-rows: 1

   * - item
     - before (``mutants_2``)
     - after
   * - rule at the tile port ``link_rst``
     - 8 tclk clocks, by reading
     - 7 tclk clocks, or a tail after a tclk reset, checked and proved
   * - rule at the group control
     - 2 clocks of the group, by reading
     - 2 clocks, or one clock with the prefetch queue empty, checked and
       proved
   * - mutant 103
     - proved under the 2-clock rule
     - proved under the restated rule
   * - whole-tile proof
     - undecided after 2,057 s
     - undecided after 1,744 s

The rule
--------

.. list-table::
   :header-rows: 1

   * - place
     - sampled on
     - rule
     - excused
   * - tile port ``link_rst``
     - ``tclk``
     - high for at least 7 clocks
     - a tail: a pulse that rises at the first tclk edge after ``rst_n``
       rises
   * - group control ``link_reset`` (``u_tile*.link_rst_q``)
     - the tile's gated clock, which the group control uses
     - high for at least 2 clocks
     - a one-clock pulse that finds the prefetch queue empty

The figure at the port comes from the specification's minimum reset pulse
of 8 tclk periods. ``u_tclk_link_reset`` samples ``lclk_rst_n`` in a
two-stage synchronizer, and ``link_rst`` is the slice's register of its
output, so ``link_rst`` is high for as many clocks as the first stage saw the
pin low. A pulse of 8 periods covers 8 rising edges, or only 7 clear of its
ends when both of its ends meet an edge. The guaranteed figure is therefore
7, one less than the 8 that ``mutants_2`` gave.

``link_rst`` is cleared by ``tclk_reset_n``. When ``tclk_rst_n`` rises while
``lclk_rst_n`` is still low, ``link_rst`` rises at the first tclk edge after
``rst_n`` and falls as soon as the synchronizer sees the pin high, which may
be one clock later. The slice's ``wake`` leaves reset high, so the tile's
clock runs and the group control takes the one-clock pulse as well. While
the synchronizer's output is low, ``tclk_any_reset_n`` holds the top's
prefetch in reset and no vector reaches the tile, whose prefetch queue was
emptied by ``rst_n``. The mutant differs from the RTL only when a pop is due
with the queue not empty, so the tail cannot show it.

The bench's own resets never release ``lclk_rst_n`` after ``tclk_rst_n``,
so no run showed this before. With the release one clock late and the rule
as ``mutants_2`` gave it, the probe bench fails on every tile::

    MISMATCH at clock 25: tile 0 link_rst high for 1 tclk clocks, at least 7 expected
    MISMATCH at clock 26: tile 0 group link_reset high for 1 group clocks, at least 2 expected

Probe bench
-----------

``tb/tg_link_reset_rule.sv`` binds ``tg_link_reset_rule`` to every
``tg_tile`` by module. It holds one concurrent assertion for each row of the
table and prints a ``LINK RESET`` line at the end of every pulse. A broken
rule fails the run with a message in the bench's style::

    MISMATCH at clock 406: tile 0 link_rst high for 1 tclk clocks, at least 7 expected
    MISMATCH at clock 407: tile 0 group link_reset high for 1 group clocks, at least 2 expected

The assertions read nets inside the design, which the design's own bench
may not do (the sign-off's design check rejects a ``bind`` there), and these
nets do not exist in a flat netlist. The file therefore belongs to the probe
bench only. On the sign-off's flattened mutant netlist the bind finds no
``tg_tile`` and checks nothing, so the counts below come from RTL runs.

Two forces stand in the same file, each under a define of its own and read
by the four-state simulator only:

- ``TG_BENCH_SHORT_LINK_RESET`` holds tile 0's ``link_rst`` port high for one
  tclk clock, 20 clocks into the first burst of group 0.
- ``TG_BENCH_LATE_LINK_RELEASE`` holds ``lclk_rst_n`` low until one tclk
  clock after ``tclk_rst_n`` rises at the start of the run, which gives the
  tail.

Runs in the four-state simulator (``make check-link-reset-rule``, 1.9 s for
the three runs):

.. list-table::
   :header-rows: 1

   * - run
     - link resets at the ports
     - at the group controls
     - result
   * - ``lclk_reset``
     - 4, 10 clocks each
     - 4, 9 or 10 clocks
     - BENCH PASS
   * - ``status`` (the link reset in scan test mode)
     - 4, 9 clocks each
     - 4, 9 clocks each
     - BENCH PASS
   * - ``lclk_reset`` with ``TG_BENCH_LATE_LINK_RELEASE``
     - 8: four tails of 1 clock, then 10 clocks each
     - 8: four of 1 clock with the queue empty, then 9 or 10
     - BENCH PASS, edges and status equal to the model

The target fails a run that prints no ``LINK RESET`` line at either place,
and requires the excused tails in the third run. ``make
check-link-reset-rule-case`` runs ``lclk_reset`` with
``TG_BENCH_SHORT_LINK_RESET`` and passes only when the run fails with both
messages above (0.2 s).

We also ran the probe bench through the sign-off in Verilator, from a copy
of ``signoff/tg_top.toml`` whose extra bench lists
``tb/tg_link_reset_rule.sv`` and ``+test=status``:
``signoff run ... --only coverage`` passed in 362 s (6 min 3 s in all), with
the same ``LINK RESET`` lines as above and coverage unchanged at 99.6% of
lines and 99.5% of branches. A Verilator build of the bench with
``TG_BENCH_SHORT_LINK_RESET``, made by hand, stopped on the port rule at
clock 406 but read the forced pulse as two clocks (``high for 2 tclk
clocks``), so the case target stays in the four-state simulator.

Proofs
------

``check-mutant-proofs`` has a third pair, ``link_reset_rule``, which proves
the rule itself. ``rule.tcl`` reads the whole top and keeps, as in the RTL,
the registers on the path from the pins to tile 0's group control: both tclk
reset synchronizers, group 0's ``wake``, ``link_rst`` and ``pf_valid``, and
tile 0's ``wake_q``, clock gate, ``link_rst_q``, ``pf_valid_q``, prefetch
queue count and group control. Every other register is cut out and may take
any value in any step. ``rule_env.sv`` drives ``lclk_rst_n`` just after tclk
edges and holds it low for at least 7 edges, leaves ``tclk_rst_n`` free in
every step and ties ``test_mode`` low. Its trigger is the rule of the table
at both places.

The ``pop_due_link_reset`` environment now allows a one-clock
``link_reset`` when ``prefetch_empty`` is high in that clock, which is the
restated rule. It is a wider input set than before, so the earlier proof is
contained in the new one. ``tile_env.sv``, for the whole-tile attempt, now
holds ``link_rst`` for 7 clocks and lets a tail rise in the first clock
after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - time
   * - ``link_reset_rule``, legal
     - equivalent
     - 1 s
   * - ``link_reset_rule``, freed (pin low for one edge)
     - not equivalent (as it must be)
     - 0 s
   * - ``pop_due_link_reset``, legal (restated rule)
     - equivalent
     - 3 s
   * - ``pop_due_link_reset``, freed (any length)
     - not equivalent (as it must be)
     - 0 s
   * - ``make check-mutant-proofs`` from an empty build folder, three
       designs and six proofs
     - pass
     - 44 s

Variants of ``rule_env.sv`` run by hand on the same design, and of
``group_env.sv`` on the mutant's miter, to find the limits of the rule:

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - no tail excused at the port
     - not equivalent, frame 30
   * - no empty queue excused at the group control
     - not equivalent, frame 31
   * - 8 clocks at the port
     - not equivalent, frame 60
   * - 7 group clocks unless the queue is empty at the first
     - equivalent
   * - 8 group clocks unless the queue is empty at the first
     - not equivalent, frame 41
   * - ``pop_due_link_reset`` with a one-clock link reset allowed in the
       first three clocks after ``rst_n``, the queue left free
     - not equivalent, frame 7

The group control thus sees all 7 clocks of ``link_rst`` whenever its queue
holds a vector. With the queue empty it can see fewer: one clock fewer when
an idle tile's clock starts late (tile 2 in ``lclk_reset``, 9 clocks against
10), and a single clock for a tail. The last row shows that the empty queue,
and not the tail's place after the reset, is what keeps the mutant hidden.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - first failure
   * - both assertions
     - ``TG_BENCH_SHORT_LINK_RESET``
     - ``tile 0 link_rst high for 1 tclk clocks, at least 7 expected``
   * - both assertions with no excuse, the rule as ``mutants_2`` gave it
     - ``TG_BENCH_LATE_LINK_RELEASE``
     - ``tile 0 link_rst high for 1 tclk clocks, at least 7 expected`` at
       clock 25 and ``tile 0 group link_reset high for 1 group clocks, at
       least 2 expected`` at clock 26, on every tile
   * - ``check-link-reset-rule``
     - the file list without ``tb/tg_link_reset_rule.sv``
     - ``FAIL  link_reset_rule lclk_reset: exit 0, link resets at tile ports
       0 (0 tails), at group controls 0``
   * - ``check-link-reset-rule``, excused tails required
     - ``late_release`` without its define
     - ``FAIL  link_reset_rule late_nodefine: exit 0, link resets at tile
       ports 4 (0 tails)``
   * - ``check-link-reset-rule-case``
     - the file list without ``tb/tg_link_reset_rule.sv``
     - ``FAIL  case link_reset_rule: exit 0, 2 of the rules' messages
       missing``
   * - ``link_reset_rule`` proof
     - the pin rule dropped; each excuse dropped
     - ``Networks are NOT EQUIVALENT``

Not checked, and open
---------------------

- The proof covers tile 0 in functional mode, from a start of zeros. The
  other tiles are the same modules. Metastability enters only as the worst
  count of 7 samples, and the pin changes just after a tclk edge.
- The probe bench does not run at a release or on netlists, and on the
  sign-off's mutant netlist its new assertions check nothing.
- No bench run drives a fresh link reset of the minimum width. The
  shortest judged pulses are 9 clocks at the port and 9 at the group.
- The specification gives the pulse rule at the pins only. The tail at
  ``link_rst`` after a tclk reset is not written there.
- ``make mutant-proof-tile``, run again with the corrected ``tile_env.sv``,
  still ends with ``Networks are UNDECIDED`` after 1,744 s (30 min 22 s in
  all), which fails. The two proofs above take its place.
