Partition, whole sign-off with one shift clock entry
=====================================================

The partition's rx clock mux now takes its test clock from the partition's
own ``core_clk`` pin, and the ``scan_clk`` pin is gone, so that in shift both
of its trees start from one pin (review row F15). The bench grew by checks
for five mutants that had survived, folded into the existing twelve runs, and
its egress model follows the registered egress pins of the top.

The first whole run (``port_s4`` before the bench was folded) failed its design
check on the bench's run count (``fail bench/runs: 14 runs (at most 12)``) and
was stopped. The bench then went back to twelve runs and the run was made
again on the same layout.

Result of ``signoff run signoff/ingress_port.toml -j 6 --record`` on the layout
built at ``c07b33a`` (bench and run list of ``a125885``): SIGNOFF PASS, 27
checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``2bef0f0``
     - Layout of ``c07b33a``
   * - setup slack, SS
     - +26.4 ps
     - +35.0 ps
   * - hold slack, FF
     - +11.4 ps
     - +11.3 ps
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 100% / 100%
   * - lines and branches
     - 100% / 100%
     - 100% / 100%
   * - IR drop per rail
     - 0.46%
     - 0.47%
   * - placed cells
     - 45,910
     - 45,997
   * - utilization
     - 68.0%
     - 67.9%

The flow's shift timing on this layout put the rx registers about 200 ps
after the core registers from the ``core_clk`` pin, and the Gray pointer
hold from the rx tree onto the core tree held +224.0 ps at SS and +128.0 ps
at FF (partition alone). Flat timing across both levels was not run on it.
Sign-off notes that ``set_clock_sense`` is the older name of ``set_sense``.
