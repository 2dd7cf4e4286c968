Top synthesis 1: first cell count
=================================

The first synthesis of ``tg_top`` ran at the slow corner against the
functional constraints, with the technology LEF for wires. The four tiles
are black boxes, read from the tile's RTL for their ports alone, and the 18
table macros come from their slow Liberty views.

The top's RTL instantiates ``tg_tile`` with ``CHANNELS`` passed down. A
black box that keeps a parameter override is written to the netlist with
it, and the router refuses such an instance when it reads the netlist. Both
runs below were therefore made from a copy of ``rtl/tg_top.sv`` in the
build folder with the override taken off the four tile instances. The tile
is hardened at its default of eight channels, so the logic is the same. The
RTL must drop the override before ``make top-synth`` gives a netlist that
the layout can read.

Results
-------

Cell counts are the top's own logic, the 18 macros and 4 tiles left out.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first RTL
     - RTL with ``u_tile0`` to ``u_tile3``
   * - cells
     - 24,000 (ceiling 48,000)
     - 17,805
     - 19,167
   * - registers
     -
     - 6,527
     - 6,806
   * - cell area
     - about 360,000 um2
     - 417,922 um2
     - 440,872 um2
   * - worst slack, wires by fan-out
     -
     - -0.53 ns
     - +0.83 ns

The count is well under the estimate and the ceiling. Registers are half
the cells and three quarters of the area: 2,560 of them are the link FIFOs'
storage, and 2,048 are the offset macros' capture and strip registers.

Worst path
----------

In the first RTL the worst path ran from the free-running ``slot``
register through the prefetch reader's pop decision into
``g_group[1].u_slice.u_fifo.read_gray`` and ``head_word``, 17 gates with a
chain of inverters that spreads ``slot`` to its eight loads. The RTL of the
second run meets with 0.83 ns, and after placement the same pop path
(``u_fifo.read_pointer`` to ``head_word``) keeps 0.38 ns, so it
needs no change now but is the deepest path of the strip's own logic.

Not checked
-----------

- Equivalence of the netlist with the RTL.
- The netlist written by ``make top-synth`` itself, which stops at the
  parameter override described above.
