Top, egress inputs timed late in the flow
=========================================

This run took the top to GDS at ``536ac90``, on the partition of
``signoff_ingress_port_pass``. The flow's own mode of the constraints times
the egress inputs 100 ps later than their budget (420 ps of 640 ps), and each
port balance cell drives eight registers at most. Sign-off's modes keep the
budget of 320 ps. Only the slack and clock groups of the sign-off were run
on it (``top_s3c``).

Cause
-----

On the layout of ``6ad086d`` setup missed by 143 ps at SS on 1,151 egress
input endpoints, behind about 170 ps of hold buffers (record "Top, hold repair
on global-route parasitics"). Over the 704 egress input endpoints of that
layout, setup slack at SS plus hold slack at FF had a median of -59 ps. A hold
buffer costs about 1.7 times more setup slack at SS than it gives hold slack
at FF, so the buffers lowered that sum. The 5% derates also apply to the
whole tree, about 680 ps at SS and 440 ps at FF, because the port budgets
count from a reference register whose clock path earns no reconvergence
credit against the capture register's.

Findings
--------

Hold repair inserted 14,681 buffers (29,510 before). Setup now misses by far
less and on far fewer endpoints, and hold misses instead, on the same pin-side
skid registers::

   fail setup/func/SS: -0.041356 ns, u_port5/eg_desc_port[0] to u_channel5.u_desc_skid.out_data[0]$_DFF_P_/D; 112 of 50258 endpoints miss
   fail hold/func/FF: -0.0586 ns, eg0_rd_cell[2] to u_channel0.u_read_pin_skid.spare[6]$_DFFE_PP_/D; 741 of 50218 endpoints miss
   fail hold/shift/SS: -0.067108 ns, eg1_rd_free to u_channel1.u_read_pin_skid.spare[0]$_DFFE_PP_/D; 670 of 48175 endpoints miss
   fail recovery/func/SS: -0.024647 ns, cfg_rst_n to u_cfg_reset.chain[2]$_DFF_PN0_/RESETN; 3 of 5 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_ingress_cluster_whole``
     - This run
   * - func setup at SS (sign-off)
     - -143.0 ps, 1,151 endpoints
     - -41.4 ps, 112 endpoints
   * - func hold at FF (sign-off)
     - -2.0 ps, 2 endpoints
     - -58.6 ps, 741 endpoints
   * - shift hold at SS (sign-off)
     - -15.8 ps, 2 endpoints
     - -67.1 ps, 670 endpoints
   * - recovery at SS (sign-off)
     - met
     - -24.6 ps, 3 endpoints
   * - placed func WNS (flow)
     - +9.5 ps
     - -89.2 ps (core reset synchronizer)
   * - routed func WNS and hold (flow)
     - -119.4 ps, +16.6 ps
     - -43.3 ps, -65.7 ps
   * - hold buffers
     - 29,510
     - 14,681

What follows
------------

The worst setup path is no longer an egress input but a partition output
into a partition-side skid buffer. The egress inputs now miss hold by up to
67 ps instead, so neither layout closes them. Two changes would widen their
window: a plain capture register on every egress input in the pin-side skid
buffers, with no logic ahead of it, so that the longest and shortest paths
from a pin are alike, and a tree with less insertion, since the derates take
about a tenth of it from the window. The clock-pin slew of the clock group
was not read on this layout before the session ended.
