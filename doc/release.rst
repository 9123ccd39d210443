Release 1.0
===========

Release 1.0 of the ingress cluster is the design at commit ``f49de34``: the
RTL, constraints and flow that built both final layouts. Later commits up to
the one that brings in this note add records and documents, and one change
to the project's own flat timing script (``f46303a``), which now counts the
top's port budgets from the registers that the top's own session picks. It replaces
the candidate at ``1798738``, whose top did not sign off. Both levels pass
their whole sign-off. The release is not signed off as a whole: the
project's own scripts leave the items below open, so ``signoff run
--release``, which fails on any open item, was not run on either level.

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
       again on each GDS that a rebuild wrote (``build/signoff/port_s5``,
       ``build/signoff/port_s6``)
     - SIGNOFF PASS, 27 checks passed, each time
   * - ``ingress_cluster``
     - routed at ``1798738``, finished by the timing ECO of ``f49de34`` (run
       ``top_s6b``)
     - ``signoff_ingress_cluster_eco_setup`` (``build/signoff/ingress_cluster``)
     - SIGNOFF PASS, 29 checks passed, the partition's levels check among
       them (record "Top, whole sign-off after the setup recovery")

The project's own checks ran on the same layouts (``make signoff-scripts``):
flat timing across both levels, the per-lane capture budget, the SLVT share
and utilization pass, and the clock report fails (see below). The scan shift simulation
passes through all 32 chains of the final netlist, whose lengths are not
balanced. The hand-off views of both levels were built from the final
layouts and read back with PASS (record "Hand-off views, test build", last
section).

Open items
----------

Each item stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - core_clk insertion and skew across both levels
     - 670.4 ps against 650 ps at SS; skew 131.5 ps against 120 ps, 91.2 ps
       without the egress capture registers clocked early on purpose
     - ``make signoff-clocks``, same layouts
   * - cfg_clk insertion
     - 793.0 ps against 765 ps at SS
     - same run
   * - Scan chain balance
     - 3,931 to 4,810 flops in the top's 32 chains
     - ``make ingress_cluster.scan`` on ``f49de34``, where every chain
       shifts a pattern through
   * - Flow estimates
     - setup -43.6 ps at SS after the ECO on global-route parasitics (the
       ECO's extraction reads -2.0 ps, sign-off +5.0 ps); 16 unconstrained
       endpoints in func and 2,101 in shift
     - ``make ingress_cluster.check`` on ``f49de34``

``make signoff`` from a clean checkout with an empty ``build/`` has not been
run for this release; the layouts were built stage by stage from the
committed files.

The records in ``runs/`` give the causes and the next steps, and the design
review (rows C1 to C8, E1 to E4, F14, F15, M1 to M3) the findings behind
them.
