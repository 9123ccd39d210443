Port partition, capture branch and chain order
==============================================

The first routed run missed setup at the ``scan_out`` pins and hold at the
lane capture registers (see "Port partition, lane strip and global routing").
Two changes followed.
The chains are now stitched from north to south, so that each ends near its
``scan_out`` pin. Before the tree is built, the rx clock mux is placed under
the ``rx_clk`` pin and two buffers behind it split the rx root, one for the
261 capture registers and one for the other 5,501 rx sinks::

   cts: 261 capture registers and 5501 other rx sinks on their own branches from _054893_
   [INFO CTS-0901]  Latency 314.6 - 346.5 ps, skew 31.9 ps  (core_clk)
   [INFO CTS-0901]  Latency 6.7 - 240.0 ps, skew 233.3 ps   (rx_clk)

The first attempt put only the capture buffer on the root, and the tree
builder treated it as one more leaf: the capture clock still came through a
four-level tree, 450 ps after the pin, because the mux sat far from the pin.

.. list-table::
   :header-rows: 1

   * - Figure (SS, routed, global-route parasitics)
     - Before
     - After
   * - func WNS
     - -115.1 ps
     - -10.7 ps
   * - func TNS
     - -617.4 ps
     - -18.5 ps
   * - func worst hold
     - -143.9 ps
     - 29.9 ps
   * - shift worst hold
     - -93.2 ps
     - -169.1 ps
   * - router violations
     - 0
     - 0
   * - cell area
     - 10,852 um2
     - 11,137 um2 (66%)

The remaining func misses (3 endpoints, worst -10.7 ps) end at the scan input
of capture registers, whose clock now arrives early, from the flop before
them in the chain. The shift misses are new: in shift mode ``scan_clk`` comes
from its pin on the south edge to the mux on the north edge, so the capture
registers are clocked 470 ps after the pin while the lane inputs and
``rx_rst_n`` are timed from the mean arrival of 293 ps::

   293.5  293.5   clock network delay (propagated)
          321.7   data arrival time
   470.1  470.1   clock network delay (propagated)
         -169.1   slack (VIOLATED)

Not yet done: chaining the capture registers among themselves, and the shift
timing of the lane inputs and the lane reset. The capture latency and its
spread within each lane were not measured on this run.
