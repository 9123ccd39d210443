Top, hold repair on global-route parasitics
===========================================

This trial, on ``2bef0f0`` with an uncommitted hook, moved the top's hold
repair after the clock tree from placement estimates to the parasitics of a
global route, in an own hook of the top, with setup repaired first on
placement estimates. It ran on the partition with each lane's start and marker
pins amid its data bits, and with the port register balance cells split to
eight registers each. The change was reverted.

Cause
-----

On the layout routed at ``6ad086d`` the sign-off (``top_t7``) found setup
misses of up to -143.0 ps at SS on 1,151 egress input endpoints, every one a
pin-side skid buffer register. An own timing session on that layout with the
sign-off's SPEF showed the cause. The port registers take their clock within
-18 to +29 ps of the mean of all core_clk registers at SS and within -14 to
+27 ps at FF, but hold repair had put six buffers (172 ps at SS) on
``eg0_rd_word[0]`` ahead of three levels of muxing::

   u_channel0.u_read_pin_skid.out_data[1]   setup SS -143.0 ps   hold FF +27.3 ps   clock SS 714.7 ps
   (704 egress input endpoints: setup at SS -160 to 0 ps, hold at FF -2 to +58 ps)

The flow's own report after the tree, on placement estimates, clocked the same
registers at 823 ps (SS, late) against the sign-off's 715 ps, so hold repair
saw a miss of -110 ps there that the extracted layout does not have.

Findings
--------

On global-route parasitics hold repair found 12,412 failing endpoints instead
of 8,025 and inserted 25,518 buffers, and setup repair before it stopped at
-108 ps in the lookup queues, where launch and capture registers of one queue
took their clock 230 ps apart. The sign-off's slack group on this layout
(``top_s3_slack``) was worse on every count::

   fail setup/func/SS: -0.13509 ns, u_port3/buf_wr_valid to u_channel3.bank_wd[176]$_DFFE_PP_/D; 2866 of 50258 endpoints miss
   fail hold/func/FF: -0.11965 ns, eg0_rd_word[0] to u_channel0.u_read_pin_skid.spare[1]$_DFFE_PP_/D; 751 of 50218 endpoints miss
   fail hold/shift/SS: -0.068751 ns, eg0_rd_word[0] to u_channel0.u_read_pin_skid.spare[1]$_DFFE_PP_/D; 257 of 48173 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_ingress_cluster_whole``
     - This run
   * - func setup at SS (sign-off)
     - -143.0 ps, 1,151 endpoints
     - -135.1 ps, 2,866 endpoints
   * - func hold at FF (sign-off)
     - -2.0 ps, 2 endpoints
     - -119.7 ps, 751 endpoints
   * - routed func WNS (flow)
     - -119.4 ps
     - -128.3 ps
   * - routed func hold (flow)
     - +16.6 ps
     - -81.6 ps

Fix that followed
-----------------

Hold repair went back to placement estimates after the tree. The egress
inputs are timed 100 ps later than their budget in the flow's own mode of the
constraints, so that synthesis and repair keep their logic short and hold
buffers cannot take the setup room. The clock-pin slew of the sign-off's
clock group was not read on this layout, since the run was stopped.
