Partition, whole sign-off with SIGNOFF PASS
===========================================

This run (``port_s3``) judged the partition built at ``2bef0f0``: the RTL
whose assertions wait for the first reset, and each lane's start and marker
pins placed between data bits 31 and 32 of their lane. The flow routed it to
+14.6 ps of func setup and +30.9 ps of hold at SS on global-route parasitics.

Verdict
-------

``SIGNOFF PASS ingress_port: 26 passed``. Frozen, macros, antenna, rebuilt,
levels, goals and faults had nothing to judge, and ``--record`` wrote the
figures to ``runs/signoff.csv``. Lines from the report::

   setup/func/SS 0.026433 ns (at least 0), u_buffer.over[22]$_DFF_P_/QN to u_buffer.shared_used[8]$_DFF_P_/D
   hold/func/FF 0.011407 ns (at least 0), scan_in[0] to u_aligner.word_data[33]$_DFF_P_/SI
   hold/shift/FF 0.011656 ns (at least 0), u_input.header_word[127]$_DFFE_PP_/QN to u_aligner.word_data[64]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.0086155 ns (at most 0.032); 0 of 578 port registers over
   port_skew/func/SS/rx_clk 0.0021488 ns (at most 0.064); 0 of 261 port registers over
   drop/VDD 0.45843 % (at most 0.75)
   drop/VSS 0.46329 % (at most 0.75)
   all 93.333 % (at least 85), 28 of 30 caught
   control 90 % (at least 70), 18 of 20 caught
   lines 100 % (at least 90), 568 of 568 covered
   branches 100 % (at least 90), 243 of 243 covered

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_ingress_port_bounded``
     - This run
   * - verdict
     - 26 of 27 judged checks pass, record fails
     - SIGNOFF PASS
   * - setup at SS
     - +28.0 ps
     - +26.4 ps
   * - hold
     - +10.0 ps
     - +11.4 ps
   * - static IR drop
     - 0.66%
     - 0.46% (VDD), 0.46% (VSS)
   * - cell area
     - 9,150.1 um2
     - 9,158.3 um2

The whole run took about 3,800 s at 6 cores, beside the top's flow.
