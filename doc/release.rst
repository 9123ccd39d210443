Release 1.0
===========

Release 1.0 of the ingress cluster is the design at commit ``569b8a8``: the
RTL, constraints and flow that built both final layouts. Later commits up to
the one that brings in this note add records and documents only. It is not
signed off: the partition passes its whole sign-off, and the top leaves the
items below open. Because items stay open, ``signoff run --release`` was not
run on either level, since it fails on any open item.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Run
     - Verdict
   * - ``ingress_port``
     - routed at ``c07b33a``
     - ``signoff_ingress_port_shift_clock`` (``build/signoff/port_s4``)
     - SIGNOFF PASS, 27 checks passed
   * - ``ingress_cluster``
     - routed at ``569b8a8`` (run ``top_s4g``)
     - ``signoff_ingress_cluster_registered_egress``
       (``build/signoff/top_s4g``)
     - no verdict: the run stopped after 1,162 s with sixteen checks passed
       and slack open, before clocks, DRC, LVS, routing, IR drop, mutants and
       the constraint checks ended (record
       "Top, whole sign-off on the registered egress pins")

The project's own checks ran on the same layouts (``make signoff-scripts``):
the per-lane capture budget, the SLVT share and utilization pass, and flat
timing and the clock report fail (see below). The hand-off views of both
levels were built and read back with PASS (record "Hand-off views").

Open items
----------

Each item stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Top setup at SS
     - -38.2 ps on 137 endpoints: egress read capture registers and the
       partitions' lookup requests into the lookup engine
     - ``top_s4g``
   * - Top hold
     - -1.7 ps at FF in func on 5 egress capture registers; -9.6 ps at TT and
       -18.5 ps at FF in shift on 41 endpoints in the AXI4-Lite slave
     - ``top_s4g``
   * - Top checks not finished
     - clocks (clock-pin slew at TT, port registers against the mean), DRC,
       LVS, rtl and the constraint checks; routing, run again alone, passes;
       IR drop, run again alone,
       passes at 1.30% on VDD and 1.12% on VSS against 1.75%
     - ``top_s4g``, and ``top_s4g_rest`` started alone
   * - Flat timing across both levels
     - func setup -69.7 ps at SS; shift hold -6.2 ps at FF
     - ``make signoff-flat`` on ``569b8a8`` and ``c07b33a``
   * - core_clk insertion across both levels
     - 664.5 ps against 650 ps at SS (skew 92.7 ps, met)
     - ``make signoff-clocks``, same layouts
   * - cfg_clk insertion
     - 799.9 ps against 765 ps at SS
     - same run
   * - rx_clk insertion as the clock script reads it
     - 833.5 to 836.1 ps late at the capture registers, where the lane
       report's capture paths read 171.8 to 214.7 ps; not resolved
     - same run
   * - Scan chain balance
     - 3,931 to 4,810 flops in the top's 32 chains
     - ``make ingress_cluster.scan`` on ``569b8a8``
   * - Flow estimates
     - setup -43.4 ps at SS, shift hold -13.8 ps; 16 unconstrained
       endpoints in func and 2,101 in shift
     - ``top_s4g``

The records in ``runs/`` give the causes and the next steps, and the design
review (rows C1 to C8, F14, F15, M1 to M3) the findings behind them.
