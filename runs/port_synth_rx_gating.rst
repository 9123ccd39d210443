Port partition, clock gates on the rx domain
============================================

Synthesis gave every core_clk register with a common enable a clock gate, but
none to the rx domain, so the 5,544 deskew FIFO bits (4 lanes x 21 entries x
66 bits) kept an enable multiplexer each. Its log counted 1,675 clock gates
for 9,717 bits, and no rx register among them.

Cause
-----

Trial syntheses of the partition, each with one change, found two causes,
and either alone keeps the FIFO ungated:

* The rx clock passes through the clock mux, which was an ``assign`` that
  synthesis mapped to logic. With the mux as a wire and constraints of only
  the two clocks and the mode's case analysis, the FIFO was gated. With the
  ``assign`` kept and the same constraints, no rx register was.
* The FIFO crossing bound named the storage registers
  (``set_max_delay -from [get_cells ...storage*]``). Synthesis puts no gate on
  a register that an exception names. With the mux as a wire, the committed
  constraints gave no rx gates. Without that one bound, or with it written
  by clock, they gave 15,198 gated bits. Leaving out the Gray pointer bound or
  the lane reset bound changed nothing.

.. list-table::
   :header-rows: 1

   * - Clock mux
     - Constraints
     - Gated bits
     - Cells
   * - ``assign``
     - committed
     - 9,717
     - 47,750
   * - wire
     - committed
     - 9,717
     - 47,720
   * - ``assign``
     - clocks and case analysis only
     - 9,688
     - 47,905
   * - wire
     - clocks and case analysis only
     - 15,169
     - 38,002
   * - wire
     - committed, FIFO bound left out
     - 15,198
     - 37,625
   * - wire
     - committed, FIFO bound by clock
     - 15,198
     - 37,631
   * - kit cells
     - clocks and case analysis only
     - 15,232
     - 37,529
   * - kit cells
     - committed, FIFO bound by clock
     - 15,261
     - 37,681

Fix
---

``rtl/clock_mux.sv`` now instantiates the kit cells that synthesis had chosen
(``INVx1_ASAP7_75t_R`` and ``OA222x2_ASAP7_75t_R`` with the consensus term),
under ``dont_touch``, so that synthesis keeps them as written. The testbench
reads the kit's Verilog models of the two cells (``tb/run_bench.sh``), and
gave 12 passed, 0 failed. The top instantiates the same wrapper for its core
and cfg roots, so its synthesis changes too.

The FIFO bound is now written from ``rx_clk`` to ``core_clk``, with its hold
check removed the same way. The Gray pointer keeps its tighter bound on its
own registers, and no other path crosses from rx_clk to core_clk.

Synthesis then gave 2,599 clock gates for 15,261 bits and 37,681 cells
(17,559 registers, 7,900.4 um2), against 47,750 cells and 8,539.1 um2. The
outline height follows from the area, so the die became 92.016 x 176.04 um
(190.08 before), and the top sees a shorter partition.

Not checked here: equivalence of the new netlist, and the top's synthesis
with the new wrapper.
