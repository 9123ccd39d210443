Top, core clock trunk and trees
===============================

The clock tree hook (``flow/ingress_cluster/cts.tcl``) finds the core_clk
root behind the test mux at the ``core_clk`` pin and the cfg_clk root behind
the ``cfg_clk_out`` port buffer, holds the core mux in the southwest corner,
and places a line of ``BUFx16f_ASAP7_75t_L`` every 100 um up the west edge and
along the middle band to the centre of the sinks. The trunk nets get a rule of
double width and spacing on M6 and M7. Every core sink moves to the trunk's
last net, the SRAM clock pins come off the tree, and ``clock_tree_synthesis
-clk_nets`` builds the trees below the tap and the cfg_clk root with
``-max_skew 40``, reading the partition's insertion from its timing view. The
SRAMs are then hung on the nearest leaf of the register tree::

   cts: core_clk root _027283_ with 12028 sinks and 32 SRAMs, sink centre at x 467.5 um
   cts: core_trunk, 8 BUFx16f_ASAP7_75t_L over 649 um to x 467.5 um, y 189.8 um
   cts: 1097 clock gates below the core_clk tap and the cfg_clk root
   cts: 32 SRAMs hung on 651 leaves of the core tree

Insertion is read by ``flow/ingress_cluster/clock_report.tcl`` with one corner
loaded, on placement parasitics; the partition's own insertion is taken from
its slow view (258.8 to 310.6 ps at the pin's slew) and added to the pin
arrival.

Findings
--------

The tree builder's own estimate (332 to 665 ps of latency) is far below
the timer's. By the timer the test mux took 121 ps driving the first trunk
buffer 100 um away, the trunk 46 ps a stage, and the tree 8 levels to the
partition pins and 13 to the top's flops, so that these wait out the
partition's own insertion::

   121.7  131.3 ^ u_core_clock_mux.u_mux/Y (OA222x2_ASAP7_75t_R)
    39.1  466.0 ^ core_trunk_7/Y (BUFx16f_ASAP7_75t_L)
    21.1 1317.3 ^ clkbuf_leaf_7_core_trunk_7_88913/Y (CKINVDCx8_ASAP7_75t_R)
     0.1 1317.4 ^ u_port7/core_clk (ingress_port)

The first trunk buffer now stands beside the mux. cfg_clk came out about
450 ps after core_clk, because the builder clocked the divider as late as any
register, and the settings paths between the two trees failed by up to
-427 ps after the tree, with 26,845 hold buffers. In shift the cfg_clk mux got
scan_clk over 1 ns of buffered wire from the corner, and the chains missed
hold by -509 ps where they crossed into cfg_clk flops. A line of trunk buffers
now leads scan_clk to the cfg_clk mux, and the divider is clocked from the
tap.

.. list-table::
   :header-rows: 1

   * - Insertion, SS, after the tree
     - First trunk
     - Clock gates, first buffer at the mux
   * - partition pins
     - 675.4 to 861.2 ps
     - 562.3 to 697.4 ps
   * - partition flops (pin plus own)
     - 934.2 to 1,171.8 ps
     - 821.1 to 1,008.0 ps
   * - SRAM clock pins
     - 960.0 to 1,585.7 ps
     - 866.0 to 1,097.6 ps
   * - top's core_clk flops
     - 905.6 to 1,268.5 ps
     - 838.6 to 1,160.7 ps
   * - cfg_clk flops
     - 1,429.2 to 1,707.1 ps
     - 1,320.9 to 1,628.7 ps
   * - spread across both levels
     - 680.1 ps
     - 339.6 ps
   * - func WNS / TNS after repair
     - -427.0 / -469,208.2 ps
     - -363.3 / -442,458.7 ps
   * - func worst hold
     - -652.9 ps
     - -2.9 ps
   * - shift worst hold
     - -509.5 ps
     - -479.5 ps

The second run is on newer RTL, with the clock gates, so its figures are not
the trunk's alone. Its global route overflowed on 1,746 tracks, 1,377 of them
on M6 at the seam between the packet SRAMs and the route SRAM row (x 350 to
500 um, y 60 to 120 um), where only M6 runs east to west over the macros. That
run was stopped before detailed routing. The route SRAM row now stands
4.32 um above the packet SRAMs.

The 650 ps cap cannot be met with this plan: the mux and trunk take about
470 ps to the tap, and the partition's own 310 ps comes on top of its pin's
arrival. Not checked: the FF corner, extracted parasitics, and the clock slew
limit.
