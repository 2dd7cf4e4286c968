Mutants 4: survivors at release 1.1's RTL
=========================================

The sign-off command drew its mutants afresh from release 1.1's RTL. Its
runs on both levels (the tile's in ``release_1_1``, the top's function
checks with ``--only lock,design,bench,coverage,mutants``) gave:

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - survivors
   * - tile
     - 30 of 30
     - 18 of 20
     - 103 and 104
   * - top
     - 29 of 30 with the probe bench, 27 of 30 by the design's own bench
     - 19 of 20 with the probe bench, 18 of 20 by the design's own bench
     - 22 and 103

Tile survivor 104 is ``tg_group_control.sv:46``, ``!link_reset`` stuck at 1
in ``pop``, the same mutant as tile 104 of ``mutants_1``. It pops once more
when the link reset reaches the tile in exactly a pop clock, which is the
real RTL with ``lclk_rst_n`` one tclk later, and the specification leaves
that clock free. It stays a survivor for that reason. A proof of it under
the group control's link reset rule finds the difference in frame 7, as it
must, so it has no proof.

Tile survivor 103 is ``tg_launch_pipeline.sv:85``: ``stage_valid[4]``
inverted as the load condition of ``late_base`` alone (the mutated netlist
changes one multiplexer select, which feeds only ``late_base``). It is tile
103 of ``mutants_1`` again, now proved equal to the RTL. Take a pop in clock
P. The mutant's ``late_base`` in P+5 is its value in P+4, because it holds
in stage 4, and that value is ``middle_base`` of P+3, because a stage 4 in
P+3 would need a pop in P-1. The RTL's is ``middle_base`` of P+4, and
``middle_base`` cannot reload at the end of P+3 without a pop in P+1. Only
``adder_base`` reads ``late_base``, in stage 5. ``make check-mutant-proofs``
now proves it on the launch pipeline alone with pops at least two clocks
apart (``tests/mutants/launch_env.sv``), and with that rule dropped finds
the difference, as it must::

    PASS  mutant late_base_enable, legal: Networks are equivalent  (1 s)
    PASS  mutant late_base_enable, freed: Networks are not equivalent  (0 s)

A mutant that loads ``launch_base`` into ``late_base`` instead, run through
the same environment with the rule on, was found not equal in frame 21, so
the rule does not make the proof pass by itself.

The top's survivors 22 (``u_burst_sync.centre_pulse`` never reset) and 103
(``!link_reset`` stuck at 1 in ``pop_due``) are those of ``mutants_2`` and
keep their proofs.

Not done: the two-clock rule of the proof is the group control's, and is
not proved from the tile's ports here.
