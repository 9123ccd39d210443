Top, new outline and partition H-tree
=====================================

This run took the top from synthesis to GDS on the partition's smaller
outline (92.016 x 153.36 um, views of 23:46), with a new core, a gap between
the route SRAM pairs and a rebuilt clock. It decided the outline and the
clock plan that the next run keeps.

Cause and fix
-------------

The outline is sized from area at 62% as before, but the die is now only as
wide as the partition row needs (22 um each side, just clear of the 20 um
southwest corner), so the height goes to the middle band: 64.5 um against
36.7 um. Route SRAM pairs stand 1.08 um apart (``MACRO_PAIR_GAP``) instead of
abutting, which took away the M4 spacing markers::

   floorplan: route SRAM row at y 89.64 um, x 195.10 to 617.06 um, pairs 1.08 um apart, band of 64.50 um above it

Three things made core_clk late. The LVT trunk took 46 ps a stage; it is
now SLVT ``BUFx16f`` every 90 um. The tree builder reached the partition pins
330 to 450 ps after the tap and made every register wait for them and the
partition's own insertion; an H-tree of nine buffers under the partition row,
hung on the trunk beside the tap's buffer, now gives each pin the same 3.5
pitches of wire and four buffers. Last, at the libraries' slew aim of 33 ps
the tree below the tap took 540 ps; at ``CTS_MAX_SLEW`` 70 ps it takes 261 to
310 ps. The gated trees are built first, and cfg_clk's divider is clocked
from the trunk stage nearest to it (``core_trunk_7``), three stages before
the tap (the tree builder put the latency below the tap at 260.6 to 309.9 ps,
with 69.8 ps of slew at the registers)::

   cts: H-tree of 9 buffers to 8 partition pins, root at x 406.1 um, y 232.7 um, pitch 96.3 um
   cts: divider clocked from core_trunk_7, 47.4 um away

Trials of the hook on the previous run's placement (SS, placement
parasitics) led there: SLVT trunk and gated trees first, top flops up to
1,022 ps; H-tree on the tap, which the tree builder took over, 1,102 ps;
H-tree beside the tap, 1,033 ps; slew aim 70 ps, 833 ps; with the divider on
the nearest trunk stage as well, 780 ps at 70 ps and 811 ps at 100 ps.

Findings
--------

After the tree, hold repair put in 13,149 buffers (27,049 before) and the
peak memory of the step fell from 35.7 to 9.6 GB. One hold check fails: the
divider, a scan flop, now launches about 290 ps ahead of its neighbour in the
chain, and repair did not pad it::

   g_sl2vl[2].u_sl2vl_pipe.middle[35]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)  638.56  351.44 -287.12 (VIOLATED)

The worst setup paths come in from the egress ready ports into the
descriptor skid buffers: the port budget leaves 320 ps, the capture flop sits
108 ps before the mean arrival, and ready reaches the head register through
five gates and a 23-load OR::

   Startpoint: eg3_desc_ready (input port clocked by core_clk)
   Endpoint: u_channel3.u_desc_skid.head[14]$_DFFE_PP_
   -107.4   slack (VIOLATED)

Global routing overflow fell from 1,252 to 289 tracks, in the middle of the
band (x 350 to 450 um), in the route SRAM channels below it and in the seam
over the packet SRAMs; the router left no markers and found no antenna
violations.

.. list-table::
   :header-rows: 1

   * - Figure (SS, flow estimate)
     - Last run
     - This run
   * - func WNS / TNS, placement
     - -262.5 / -1,781.8 ps
     - -52.2 / -3,665.4 ps
   * - func WNS / TNS, routed
     - -287.6 / -276,999.4 ps
     - -107.4 / -82,533.1 ps
   * - func / shift worst hold, routed
     - 4.5 / -423.0 ps
     - -287.1 / -287.1 ps
   * - shift WNS, routed
     - 563.2 ps
     - 125.9 ps
   * - hold buffers, cells
     - 35,783, 162,771
     - 28,646, 150,593
   * - overflow / router markers
     - 1,252 tracks / 7
     - 289 tracks / 0
   * - utilization (``check_floorplan --final``)
     - 63.5%
     - 62.5%
   * - partition flops, SS
     - 864.4 to 1,055.0 ps
     - 611.8 to 719.2 ps
   * - top flops / SRAMs, SS
     - 431.0 to 1,221.0 / 896.7 to 1,098.7 ps
     - 253.8 to 729.6 / 564.2 to 748.3 ps
   * - cfg_clk flops, SS
     - 917.7 to 1,130.6 ps
     - 610.5 to 749.3 ps

Insertion is from ``clock_report.tcl`` on the routed layout with global-route
parasitics and the partition's own 174.4 to 207.5 ps (SS) and 109.3 to
135.8 ps (FF). At FF: partition flops 397.0 to 471.8 ps, SRAMs 371.8 to
484.9 ps, top flops 162.0 to 479.3 ps, cfg_clk flops 372.2 to 457.5 ps. The
earliest top flop is the divider, so the spread of 494.6 ps (SS) that the
report gives is mostly that flop.

Not checked: the partition's views of 00:08, which came while this ran (same
outline, insertion 166 to 203 ps at SS), sign-off, extracted parasitics.
