Top, density limits in the band
===============================

This run tried to clear the rest of the global-route overflow of the last
run (289 tracks, in the middle of the band, in the route SRAM channels below
it and in the seam over the packet SRAMs) and to fix its one failing hold
check. It was the first on the partition's views of 00:08 (same outline,
insertion 166 to 203 ps at SS). It was stopped in detailed routing, and its
floorplan changes are reverted.

Cause and fix tried
-------------------

The floorplan put a placement blockage of 45% density over 180 um about the
row's centre of the band and over each route SRAM channel, and widened the
seam over the packet SRAMs from 4.32 to 6.48 um (``MACRO_ROW_GAP``), which
left the band 62.3 um high. The legality check after detailed placement then
failed on the 5,812 taps and end caps fixed under the blockages, so the
second try lifted the limits after global placement. The failing hold
check was the cfg_clk divider, a scan flop clocked from the trunk ahead of
the tree, launching into its neighbour's scan input. The divider now stays
plain and out of the chains (``SCAN_EXCLUDE``); in shift the cfg_clk mux
takes scan_clk in its place::

   scan: 18044 flops swapped for scan flops, 1 kept plain

Findings
--------

The divider's hold check is gone (func worst hold 3.2 ps after the tree).
The density limits made things worse: the cells pushed out of the middle
lengthened the wires, placement WNS fell from -52.2 to -153.6 ps, the tree
below the tap took 330 to 368 ps (261 to 310 ps before), and global routing
overflowed on more tracks: 536 before repair and 466 on 454 gcell edges after
it, tightest at x 343 um in the wider seam (112% of what detailed routing can
fill).

The cfg_clk tree came out faster (211 to 216 ps) and the divider, placed
elsewhere, was hung on the trunk a stage earlier (``core_trunk_6``, the
nearest), so cfg_clk ran ahead of core_clk: 16,491 hold buffers after the
tree, and in shift, where scan_clk reaches the cfg_clk mux by its own line,
hold missed by -91.6 ps from cfg_clk flops into core_clk ones
(``u_insert.command_seen``). The divider is now hung a fixed
``CTS_DIVIDER_LEAD`` of two stages ahead of the tap, the stage that the
nearest rule gave in the run before.

.. list-table::
   :header-rows: 1

   * - Figure (SS, flow estimate)
     - Previous run
     - This run
   * - band height
     - 64.5 um
     - 62.3 um
   * - func WNS / TNS, placement
     - -52.2 / -3,665.4 ps
     - -153.6 / -18,366.8 ps
   * - func WNS / TNS, tree
     - -141.9 / -81,415.6 ps
     - -150.3 / -101,352.4 ps
   * - func / shift worst hold, tree
     - -289.6 / -289.6 ps
     - 3.2 / -91.6 ps
   * - hold buffers after the tree
     - 13,149
     - 16,491
   * - overflow after repair
     - 289 tracks
     - 466 tracks

Not checked: detailed routing, the clock insertion of this run, sign-off.
