Models 1: the top's timing views against flat timing
====================================================

Chip integration times the block with the top's Liberty views
(``tg_top_slow.lib`` and ``tg_top_fast.lib``). ``flow/tg_top/views.tcl``
writes each one from the routed database, with the tiles as their own views
and the corner's parasitics, under the functional SDC without its
``set_driving_cell`` lines (``tg_top_views.sdc``) and with ``scan_en`` and
``test_mode`` free of case analysis. Sign-off does not compare a view with
its layout, so we added a check that times both and compares them at the
ports of every interface::

    make check-models
    make check-models-case

Both ran on a copy of the build folder with the routed levels and views
unchanged. The views' stamp holds the same hashes of ``6_final.odb`` and of
the slow and fast SPEF files as the files that the check read.

Method
------

- The flat side is the routed top's netlist with the tile netlist in each
  of the four instances and both levels' parasitics, read as
  ``flow/flat_timing.tcl`` reads them.
- The model side is the view as a black box in a wrapper with the same
  ports. The wrapper is written from the view's own pin list.
- Both sides read ``tg_top_views.sdc`` with the test pins free. Every port
  therefore sees zero input slew and a 10 fF load, with the 0.95 and 1.05
  derates, the uncertainties and propagated clocks. The port delays refer
  to the clock ports on both sides, because the wrapper has no register
  that could serve as a reference pin.
- An output is compared by its clock-to-output delay (the arrival at the
  port), late and early, rise and fall. An input is compared by its slack,
  setup and hold, rise and fall. Input delay, clock edge and uncertainty are
  the same on both sides, so the difference in slack is exactly the
  difference of the constraint arcs.
- Every interface pin of the view has one arc of each kind (a setup and a
  hold arc to ``lclk``, or a late and an early ``rising_edge`` arc), so
  these figures read every arc of the interfaces at the view's operating
  point.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - figures per corner
   * - ``edge_outputs``
     - ``edge_valid``, ``edge_fine`` (1,408)
     - tclk
     - 5,632
   * - ``link_inputs``
     - ``link_valid``, ``link_data``, ``sync_start`` (165)
     - lclk
     - 660
   * - ``link_outputs``
     - ``link_ready`` (4)
     - lclk
     - 16
   * - ``status_inputs``
     - ``status_req``, ``status_addr`` (7)
     - lclk
     - 28
   * - ``status_outputs``
     - ``status_ack``, ``status_data``, ``status_busy``, ``status_alert`` (38)
     - lclk
     - 152

Tolerance
---------

A model figure may differ from the flat one by 20 ps, or by 1% of the
clock-to-output delay where that is larger (up to 42 ps at the slow corner).

- At its own operating point the view should give the flat figures but for
  two errors: interpolation in load, because the output tables start at the
  pin's own capacitance and the port adds 10 fF, and the tiles inside the
  view, which are their own views and not netlists. Both grow with the
  delay, so the clock-to-output arcs get a share. The input arcs are read at
  zero slew, which is an index point of their tables, so they get the floor
  alone.
- 20 ps is under half of the 50 ps hold uncertainty and 0.3% of the tclk
  period, so an error within it is covered by the margins that the chip top
  keeps anyway. The faults that matter are far larger. An arc on the wrong
  clock edge moves by half a period, and a lost 5% derate moves a 3.4 ns
  edge output by about 170 ps.

Results
-------

Every interface passes at both corners. The worst difference of each kind,
model less flat (a later output or a larger constraint counts positive):

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - slow
     - fast
   * - edge outputs
     - late
     - +2.5 ps, ``edge_valid[104]``
     - +1.0 ps, ``edge_valid[104]``
   * - edge outputs
     - early
     - -2.7 ps, ``edge_fine[487]``
     - -0.8 ps, ``edge_fine[1257]``
   * - link inputs
     - setup, hold
     - 0.0 ps
     - 0.0 ps
   * - link outputs
     - late
     - +1.4 ps, ``link_ready[1]``
     - +0.5 ps, ``link_ready[1]``
   * - link outputs
     - early
     - -1.5 ps, ``link_ready[1]``
     - -1.1 ps, ``link_ready[0]``
   * - status inputs
     - setup, hold
     - 0.0 ps
     - 0.0 ps
   * - status outputs
     - late
     - +5.9 ps, ``status_data[20]``
     - +0.6 ps, ``status_data[31]``
   * - status outputs
     - early
     - -2.2 ps, ``status_busy[3]``
     - -0.8 ps, ``status_data[30]``

The check's lines at the slow corner (the line names the figure nearest its
tolerance)::

    PASS edge_outputs slow: 5632 figures, worst -2.7 ps at edge_fine[487] (early, rise), tolerance 29.6 ps
    PASS link_inputs slow: 660 figures, worst +0.0 ps at link_valid[1] (setup, rise), tolerance 20.0 ps
    PASS link_outputs slow: 16 figures, worst -1.5 ps at link_ready[1] (early, rise), tolerance 27.7 ps
    PASS status_inputs slow: 28 figures, worst -0.0 ps at status_addr[3] (hold, fall), tolerance 20.0 ps
    PASS status_outputs slow: 152 figures, worst +5.9 ps at status_data[20] (late, rise), tolerance 41.7 ps

The input figures agree to the digit, because the link and status inputs
end at the top's own registers, which the view times from the same
database and parasitics. The output figures carry the tiles' views and the
load interpolation. ``build/models/compare_CORNER.tsv`` lists every figure.

Both corners took 14 s on four threads. Each flat side takes about 7 s to
read and time the 368,000 instances, and each model side under a second.

The view's constraint arcs hold the 5% derates, while its clock-to-output
arcs are written without them and take the derates of the reader. The
setup arc of ``link_data[0]`` is 2.099 ns at slow, the derated flat figure
(about 1.93 ns without derates). The late table of ``status_ack`` gives
3.582 ns at the port's load, 3.762 ns after the 1.05 derate, against
3.760 ns flat. Under the same 5% derates the two sides agree, and that is
what was checked. A chip top with other derates would time the block's
outputs with its own derates and its inputs with the block's, and the
integration notes should say so.

Bad view
--------

``make check-models-case`` writes the slow view again with one line changed,
so that the early clock-to-output arc of ``edge_valid[5]`` is taken from the
falling clock edge::

    sed '/pin("edge_valid\[5\]")/,/rising_edge/ s/rising_edge/falling_edge/' \
        build/tg_top/views/tg_top_slow.lib > build/models/case/tg_top_slow.lib

The case passes only if the check fails on ``edge_outputs`` at that pin
and for no other reason::

    FAIL edge_outputs slow: 5632 figures, worst +3331.1 ps at edge_valid[5] (late, fall), tolerance 33.7 ps
    PASS link_inputs slow: 660 figures, worst +0.0 ps at link_valid[1] (setup, rise), tolerance 20.0 ps
    PASS link_outputs slow: 16 figures, worst -1.5 ps at link_ready[1] (early, rise), tolerance 27.7 ps
    PASS status_inputs slow: 28 figures, worst -0.0 ps at status_addr[3] (hold, fall), tolerance 20.0 ps
    PASS status_outputs slow: 152 figures, worst +5.9 ps at status_data[20] (late, rise), tolerance 41.7 ps
    PASS  case models: the check failed

.. list-table::
   :header-rows: 1

   * - ``edge_valid[5]``, slow
     - flat
     - view as written
     - bad view
   * - late, rise
     - 3.390 ns
     - 3.392 ns
     - 6.720 ns
   * - late, fall
     - 3.368 ns
     - 3.370 ns
     - 6.699 ns
   * - early, rise
     - 3.067 ns
     - 3.065 ns
     - 3.069 ns

The late figure takes the moved arc, half a period later. The early figure
moves by only 4 ps, because the early analysis then takes the late arc,
whose table lies within a few ps of the early one. The late figure alone
fails the case.

The case took 9 s. Smaller edits were also tried by hand on copies of the
slow view, outside make. A setup table of ``link_data[3]`` raised by 30 ps
failed (+30.0 ps against 20 ps). The late fall table of ``edge_fine[700]``
raised by 40 ps failed (+44.2 ps against 33.4 ps, the derate adding 5%),
and raised by 25 ps it passed (+28.4 ps).

Not checked
-----------

- The typical view is not part of ``make check-models``. One run with
  ``MODELS_CORNERS=typ`` passed, with a worst difference of 1.3 ps.
- Scan ports, resets and ``test_mode``, although the view has arcs for
  them. Because the test pins are free in the view, the scan outputs are
  timed in it.
- The clock pins' tree-path, pulse-width and period arcs, the output
  transition tables, pin capacitances and limits.
- The tables away from the view's operating point (other slews and loads).
  Only the flat design timed under other port conditions could check them.
- Shift mode, for which no view is written.
