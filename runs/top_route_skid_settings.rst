Top, one-hot skid buffers and three settings stages
===================================================

This run took the top to GDS on the RTL of ``db11a19`` (skid buffers with a
one-hot occupancy, three-stage settings pipes), on the partition whose chains
end on a core flop (``b13d1d4``), with each SRAM clocked by a buffer of its own
placed at its pin, a sibling of the nearest leaf buffer.

Cause and fix
-------------

The placed top of ``top_route_divider_lead`` missed by 104 ps on the last
stage of a settings pipe, 546 ps of wire from port 0's pin, and by up to
98 ps from ``eg4_rd_valid`` through six gates of the skid buffer's occupancy
adder. After routing, the worst path was a route SRAM read, clocked 214 ps
after its flops from the far end of a tree leaf at 270 ps of slew.

Findings
--------

Placement improved to -65.3 ps and routing to -49.1 ps. The worst paths are
now the egress handshakes in both directions, with the skid buffers under the
partitions, 183 um from their pins, and a route SRAM read::

   u_channel2.u_read_skid.out_valid$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_R) 1176.49 1225.63  -49.13 (VIOLATED)
   eg2_desc_words[5] (output)            926.45  968.29  -41.84 (VIOLATED)
   u_lookup.read_entry[64]$_DFF_P_/D (SDFHx4_ASAP7_75t_R) 1229.49 1268.94  -39.45 (VIOLATED)

In shift, hold missed by 139.0 ps from the cfg_clk registers (422 ps) to the
core_clk registers (721 ps), both on scan_clk, since the scan_clk line to the
cfg_clk mux is about 300 ps shorter than the core mux and trunk. Detailed
routing left no markers, and global routing ended with 285 tracks of
overflow. Clock insertion at SS on global-route parasitics, from
``flow/ingress_cluster/clock_report.tcl`` with one corner loaded::

   partitions        8 pins  insertion  429.4 to  508.5 ps
   srams            32 pins  insertion  568.8 to  771.5 ps
   top_flops     18989 pins  insertion  509.3 to  705.3 ps
   cfg_flops       780 pins  insertion  591.4 to  718.0 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS, flow estimate)
     - ``top_route_divider_lead``
     - This run
   * - placed func WNS
     - -104.0 ps
     - -65.3 ps
   * - routed func WNS
     - -148.8 ps
     - -49.1 ps
   * - routed func TNS
     - -96,888.2 ps
     - -15,014.4 ps
   * - routed func hold
     - -12.3 ps
     - 3.3 ps
   * - routed shift hold
     - -59.4 ps
     - -139.0 ps
   * - global-route overflow
     - 527 tracks
     - 285 tracks

What followed: two skid buffers on each egress pair, the pin-side ones held in
the packet SRAM channel (``6041875``), six delay cells on the scan_clk line,
lockup latches where chains change tree, and SRAM buffers under the nearest
parent. Not run: sign-off, extracted parasitics.
