Release 1.0
===========

Release 1.0 of the ingress cluster is the design at commit ``1798738``: the
RTL, constraints and flow that built both final layouts. Later commits up to
the one that brings in this note add records, documents and the project's own
clock script only. It replaces the candidate at ``569b8a8``, whose top left
more open. It is not signed off: the partition passes its whole sign-off, and
the top leaves the items below open. Because items stay open,
``signoff run --release`` was not run on either level, since it fails on any
open item.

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
     - ``signoff_ingress_port_shift_clock`` (``build/signoff/port_s4``), run
       again on the GDS that the top merges (``build/signoff/port_s5``)
     - SIGNOFF PASS, 27 checks passed, both times
   * - ``ingress_cluster``
     - routed at ``1798738`` (run ``top_s5k``)
     - ``signoff_ingress_cluster_capture_offset``
       (``build/signoff/ingress_cluster``)
     - SIGNOFF FAIL: 26 checks passed, slack and clocks open, levels failed
       (record "Top, whole sign-off with the egress capture registers
       clocked ahead"); levels passes when run again alone after the
       partition's run on the same GDS

The project's own checks ran on the same layouts (``make signoff-scripts``):
the per-lane capture budget, the SLVT share and utilization pass, and flat
timing and the clock report fail (see below). The hand-off views of both
levels were built from the final layouts and read back with PASS.

Open items
----------

Each item stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Top setup at SS
     - -33.6 ps on 37 endpoints: partition outputs into the descriptor skid
       buffers and into the lookup engine's receive registers
     - ``top_s5k``
   * - Top clocks
     - one egress output register 33.5 ps from the mean against 32 ps at
       SS; clock-pin slew 105.6 ps against 60 ps at TT on the cfg_clk
       divider
     - ``top_s5k``
   * - Flat timing across both levels
     - func setup -33.2 ps at SS, on the same paths; hold met in both modes
     - ``make signoff-flat`` on ``1798738`` and ``c07b33a``
   * - core_clk insertion and skew across both levels
     - 666.6 ps against 650 ps at SS; skew 131.5 ps against 120 ps, 91.1 ps
       without the egress capture registers clocked early on purpose
     - ``make signoff-clocks``, same layouts
   * - cfg_clk insertion
     - 790.9 ps against 765 ps at SS
     - same run
   * - Scan chain balance
     - 3,931 to 4,810 flops in the top's 32 chains
     - ``make ingress_cluster.scan`` on ``1798738``, where every chain
       shifts a pattern through
   * - Flow estimates
     - setup -48.5 ps at SS after the ECO; 16 unconstrained endpoints in
       func and 2,101 in shift
     - ``top_s5k``

The records in ``runs/`` give the causes and the next steps, and the design
review (rows C1 to C8, E1 to E4, F14, F15, M1 to M3) the findings behind
them.
