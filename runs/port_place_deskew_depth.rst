Port partition, cells against deskew depth
==========================================

The plan sizes the partition at about 37,000 cells with ``DESKEW_DEPTH`` at
18, and the architects accept a depth of 4 to 20. Each step of depth adds
one 66-bit entry to each of the four lane FIFOs, with its clock gate and its
share of the read multiplexers. The depth was changed only in copies of the
checkout under ``build/trials/``, each built through placement with the
flow of run 7 of "Port partition, shift-mode hold", clock gates on the rx
domain included. ``rtl/ingress_pkg.sv`` keeps 18.

Placed cells are the instances of the placed DEF less the tap cells, before
the tree, hold buffers and fill.

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - Synthesized cells
     - Registers
     - Synthesized area
     - Die height
     - Placed cells
     - Place WNS / hold (func, SS)
   * - 4
     - 31,479
     - 13,895
     - 6,394.5 um2
     - 142.83 um
     - 34,744
     - 11.8 / 8.7 ps
   * - 8
     - 34,010
     - 14,944
     - 6,866.7 um2
     - 153.36 um
     - 37,289
     - 11.2 / 8.7 ps
   * - 9
     - 33,741
     - 15,205
     - 6,942.3 um2
     - 154.98 um
     - 37,390
     - 13.0 / 9.9 ps
   * - 18
     - 37,681
     - 17,559
     - 7,900.4 um2
     - 176.04 um
     - 41,497
     - 23.8 / 10.1 ps

From 4 to 18 the placed partition grows by about 480 cells a step. A depth
of 8 brings it nearest 37,000 (289 over), and 9 is 390 over. A depth of 7
would land about 640 cells below 8's count, farther off, and was not built.
At depth 8 synthesis gave more cells than at 9, though fewer registers, so
single steps are not exactly even. The depth of 4 takes 16% off the placed
count of depth 18, not the third that the requirements expect, because the
clock gates already took the FIFO's enable multiplexers out.

At depth 4 the top bit of the Gray write pointer is constant, and the
router's timer reported the hold exception of the Gray pointer dropped,
since ``u_aligner.write_gray[5]`` is gone. A depth below 5 needs that
constraint checked again.

Not checked here: routing, hold buffers and the final cell count at any
depth but 18, and the skew that a smaller depth still tolerates, which the
specification derives.
