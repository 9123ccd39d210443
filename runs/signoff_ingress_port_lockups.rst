Partition, whole sign-off with the F10 fix and lockup latches
=============================================================

Three partition builds led here. The first ended each scan chain on a core
flop after its rx flops (``b13d1d4``), so that ``scan_out`` leaves on
core_clk; sign-off's crossings check then asked for the old static crossing
from the deskew storage to ``scan_out`` to go, and it went. The second took
the F10 fix (``67edb1c``) and lockup latches where each chain steps onto the
rx tree and back (``0abbefc``). Its sign-off (``port_t3``) failed on the
latches alone: each latch and its output net had one name, which the netlist
reader refused, and two ``scan_out`` ports met logic without a buffer::

   error run: yosys exited with 1: ... ERROR: Cannot add cell `\scan_lockup0_1' because a signal with the same name was already created
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The third build names the nets apart and drives each ``scan_out`` through a
buffer. Its whole sign-off (``port_t4``) passes 25 checks. The two failures
are bookkeeping: gate-level simulation now passes, so its pending row for F10
must go, and two recorded figures moved (``runs/signoff.csv`` now holds this
run's)::

   fail pending/*: nothing fails under the pending row ingress_port:gatesim: remove the row
   fail power_mw: 19.881, recorded as 19.479 (within 0.39)
   fail setup_slack_ns: 0.045404, recorded as 0.020509 (within 0.0128)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``signoff_ingress_port``
     - This run
   * - setup slack, func SS
     - +20.5 ps
     - +45.4 ps
   * - hold slack, both modes
     - +10.8 ps
     - +11.4 ps (FF)
   * - gate-level simulation
     - small_packets fails (F10)
     - passes, random starts included
   * - core_clk insertion / skew
     - 189 ps / 74 ps
     - 191 ps / 82 ps
   * - static IR drop
     - 0.68%
     - 0.59%
   * - utilization
     - 67.6%
     - 67.8%
   * - cells (synthesized / placed)
     - 34,010 / 45,659
     - 33,681 / 45,959
   * - coverage, lines / branches
     - 99.2% / 97.8%
     - 100% / 100%
   * - mutants, general / control
     - 26 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The partition's shift simulation passes on all four chains of this netlist,
with the chain tracer reading a lockup latch as no stage. The run was not
repeated after the pending row and the recorded figures were updated.
