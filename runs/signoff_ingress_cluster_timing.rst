Top, timing and electrical sign-off on the first routed layout
==============================================================

The top's routed layout of ``top_route_divider_lead`` was run through the
sign-off command's slack and electrical groups alone, with extracted
parasitics and the partition timed by its own Liberty views. The clock group
was stopped before it ended, to free the layout for the next build, and no
whole sign-off of the top has run::

   FAIL  electrical   10 of 13 items passed, 646 s
           fail slew/func/SS: 11 pins over; worst u_lookup.bank_wd[87]$_DFF_P_/CLK 0.3491 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: core_clk, eg0_rd_valid
   FAIL  slack        33 of 42 items passed, 647 s
           fail setup/func/SS: -0.16034 ns (at least 0), u_port6/scan_out[0] to credit6_vl[3]$_DFF_P_/SI; 1141 of 47172 endpoints miss
           fail output_setup/func/SS: -0.029019 ns (at least 0), u_channel2.u_desc_skid.out_data[3]$_DFF_P_/QN to eg2_desc_port[3]
           fail hold/func/SS: -0.008443 ns (at least 0), u_config.view_data[16]$_DFFE_PP_/QN to u_config.axi_rdata[16]$_DFFE_PP_/D

Extracted timing is much better than the flow's estimate on global-route
parasitics (-148.8 ps). The worst setup paths run from a partition's
``scan_out`` into the top's scan flops, which the timer checks in func mode
through the partition's rx_clk arcs although scan_en holds them off; these
need a shift-mode view of the partition or a written func-mode exception.
The ``u_lookup.bank_wd`` flops sit on a far tree leaf with 349 ps of clock
slew, which also fails their minimum pulse width.
