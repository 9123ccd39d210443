Port partition, first whole sign-off
====================================

The partition at ``DESKEW_DEPTH`` 8 was routed with its clock ports buffered
and run through the whole sign-off command with ``--record``. 25 checks pass
and one fails. Gate-level simulation fails in ``test=small_packets`` from
random starts, where the delay FIFO of port 1 overflows (design review F10)::

   PASS  slack        39 of 39 items passed, 184 s
   PASS  clocks       13 of 13 items passed, 1081 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  mutants      2 of 2 items passed, 506 s
   PASS  power        4 of 4 items passed, 1876 s
   PASS  ir           2 of 2 items passed, 1931 s
   FAIL  gatesim      0 of 24 items passed, 1558 s
   SIGNOFF FAIL ingress_port (not signed off): 25 passed; failed: gatesim

The first whole run, before the clock ports were buffered and before the
configuration listed the bench's memory models, failed bench, structure,
crossings and electrical as well. Each was mended in the configuration or the
flow, and the second run passed them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of func and shift at SS, TT, FF
     - +20.5 ps (func, SS)
   * - hold slack
     - +10.8 ps (func and shift, FF)
   * - core_clk arrival at SS / FF
     - 189 ps / 119 ps, skew 74 ps
   * - rx_clk arrival at SS
     - 197 ps
   * - clock pin slew
     - 26.8 ps
   * - utilization
     - 67.6%
   * - static IR drop
     - 0.68% (4.8 mV), against the partition's 0.75%
   * - power on the workload
     - 19.5 mW
   * - lines / branches covered
     - 99.2% / 97.8%
   * - mutants caught
     - 26 of 30, 18 of 20 in control logic
   * - placed cells
     - 45,659, from 34,010 synthesized

Not run here: the per-lane capture budget and the flat timing across both
levels, which the project's own scripts must still measure.
