Top, clock path thresholds and chains of equal length
=====================================================

The layout of ``f49de34`` (run ``top_s6b``) passed the top's whole
sign-off, but the project's clock report (``make signoff-clocks``) read
core_clk at 670.4 ps of insertion and 131.5 ps of skew across both levels
at SS (caps 650 and 120 ps) and cfg_clk at 793.0 ps (cap 765 ps), and the
top's 32 scan chains held 3,931 to 4,810 flops. This series changed the
timing ECO and the scan stitch; the placement and the tree builder's input
stayed as they were.

Causes
------

A session of the session's own scripts, not committed, loaded sign-off's
extraction of ``top_s6b`` in func mode at SS and expanded the clock paths
of the latest sink of each clock (derated arrivals, which read about 2%
above the clock report's):

* core_clk, ``u_lookup.g_queue[2].u_queue.entry[14]`` at 683.9 ps: port
  5.6 ps, port buffer 18.8 ps, test mux ``OA222x2_ASAP7_75t_R`` 56.7 ps,
  seven trunk stages of ``BUFx16f_ASAP7_75t_SL`` 260.5 ps to the tap at
  341.6 ps, then eight stages of the tree and a clock gate, 342 ps.
* cfg_clk, ``u_config.axi_rdata[1]`` at 804.7 ps: the divider
  ``u_cfg_divider.phase`` (``DFFHQNx1_ASAP7_75t_R``) clocked at 350.8 ps
  from ``core_trunk_6`` through the ECO's clock buffer, 121.6 ps from its
  clock to its output at 95.5 ps of slew, its inverter 18.7 ps, the test
  mux ``OA222x2_ASAP7_75t_R`` 56.0 ps, then seven stages of the cfg_clk
  tree, 257 ps.

The two muxes and the divider are the only RVT cells ahead of the trees;
every trunk and tree buffer on those paths is SLVT already. With both muxes
swapped to SLVT in the same session (``replace_cell``), every core_clk sink
came 22.9 ps earlier (683.9 to 661.0 ps) and the partition pins 23 ps
earlier (462.9 to 467.1 ps to 439.9 to 444.1 ps). The skew would not move,
since its earliest sinks are the egress capture registers, clocked about
75 ps ahead of the tree's mean on purpose, and they move with the rest.

Trials
------

Each trial starts from the routed database of ``f49de34``
(``5_route_flow.odb``) and runs the timing ECO. ECO figures are its own
extraction (SS, func); clock figures are ``make signoff-clocks`` on the
flat netlists of both levels (func, SS).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ECO
     - Clocks and sign-off
   * - top_s7a
     - the ECO's sessions start from the layout with the two muxes and the
       divider on SLVT and the eight capture branches (head and branch
       buffers) on RVT, each in its footprint; a register clocked later for
       setup stays at or below 655 ps
     - start -49.7 ps on 99 (the cfg_clk registers 117 ps earlier, so the
       paths into ``u_config.sl2vl_reg`` missed), 39 capture pads put on;
       end -2.3 ps on 1, hold 2.1 ps
     - core_clk 647.2 ps, skew 111.0 ps (capture registers from 536.2 ps),
       cfg_clk 694.2 ps; flat func setup +1.57/+123.99 ps and hold
       +27.12/+2.15 ps at SS/FF; ``signoff run --only slack,electrical``
       (``build/signoff/t1_slack``): setup +4.8 ps, hold in shift at FF
       -2.2 ps on ``u_config.ar_wait`` from ``axi_arvalid``, electrical
       passes::

          fail hold/shift/FF: -0.002165 ns (at least 0), axi_arvalid to u_config.ar_wait$_SDFF_PP0_/D
   * - top_s7b
     - as top_s7a, the divider left on RVT
     - start -33.0 ps on 50; end -2.9 ps on 1, hold 1.0 ps; cfg_clk
       registers at 742.9 ps mean in the ECO against 672.7 ps
     - not run: less margin to the cfg_clk cap and less hold than
       top_s7a, so left out
   * - top_s7c
     - top_s7a with the top's flops shared out in equal bands (612 or 613
       a chain) by a new stitch ahead of the tree, and shift pads sized by
       their measured delay (see below)
     - start -63.8 ps on 374, hold -23.0 ps on 80; stopped
     - the new scan paths changed the timing that the tree builder reads,
       and it built another tree (1,058 nets below the tap against 790,
       register median 660.8 ps against 673.7 ps); the capture branches of
       ports 5 and 7 then came 50 to 65 ps after their target, and the
       capture registers could not meet setup and hold with pads
   * - top_s7d
     - top_s7a with the equal-band stitch once the tree is built, ahead of
       the repair after it, and the measured shift pads
     - start -78.8 ps on 992; after round 1 -46.5 ps on 257, on registers
       of the lookup engine (``u_lookup.g_queue[6].u_queue.head_mask``,
       ``compare_select``, ``rsp_slid``); stopped
     - the tree was the same (790 nets below the tap), but the stitch took
       off 822 buffers of the old chain wiring, 8 of them leaf clock
       buffers that had clocked the old latches alone, and the repair and
       routing after it came out otherwise; not read further
   * - top_s7e
     - top_s7a with the measured shift pads, none on the egress capture
       registers; chains as in ``f49de34`` (``d24fc7e``)
     - 198 shift pads, no endpoint kept short; end -2.4 ps on 1
       (``u_lookup.g_queue[7].u_queue.filled[0]``), hold 2.0 ps. A first
       try that padded the capture registers in shift too ended at -9.0
       and -6.4 ps on the ready capture flops of ports 2 and 1
     - ``signoff run --only slack,electrical`` (``build/signoff/t7_slack``):
       both pass; setup +4.6 ps (``u_lookup.g_queue[7].u_queue.filled[0]``),
       hold +1.1 ps in func at FF (``eg3_rd_cell[3]`` into
       ``u_channel3.u_read_pin_skid.capture_data[7]``) and +0.9 ps in shift
       at FF (``axi_arvalid`` into ``u_config.ar_held``); flat setup
       +1.41/+128.35 ps and hold +26.59/+3.33 ps in func and setup
       +275.04/+419.82 ps and hold +26.27/+3.69 ps in shift at SS/FF;
       clock report core_clk 646.5 ps, skew 111.0 ps, cfg_clk 693.9 ps
       at SS (456.1 ps, 83.3 ps and 481.5 ps at FF), rx_clk as before

``u_config.ar_wait`` kept its shift hold in top_s7a because the ECO padded
a shift miss only where func setup could give 35 ps a pad at SS, and it had
28.7 ps. The pads are now tried in turn (``BUFx2`` in RVT, LVT and SLVT) and
each is kept where its measured delay at SS leaves the setup margin. The
egress capture registers are left to their own padding step, whose window
between func setup and hold is a few ps wide.

Chains
------

The first stitch runs after global placement, and its chains join the
top's flops to the nearest partition's chain. Three stitches in equal
bands (612 or 613 top flops a chain, so 4,343 to 4,345 flops in each of the
32 chains) were tried at three points of the flow, and each broke the
timing that the layout of ``f49de34`` meets:

* after global placement (``top_s5c``, record "Top, capture offset and the
  egress hold"): the placement changed, and the tree builder's registers
  spread by over 100 ps after routing;
* ahead of the tree (``top_s7c``): the placement stayed, but the new scan
  paths changed the timing that the tree builder reads, and it built
  another tree;
* once the tree is built (``top_s7d``): placement and tree stayed, and the
  lookup engine still missed by 46.5 ps after the ECO's first round.

The script of the last two (a new stitch that takes every top flop off its
chain, drops the first stitch's latches, scan_out buffers and the buffers
left driving nothing, and stitches bands of equal count) is not kept in the
repository, since the flow does not use it. The chains stay as the first
stitch makes them, 3,931 to 4,810 flops, and the row ``scan_chain_balance``
in ``signoff/pending`` stays open with that figure.

Results
-------

``make signoff-clocks`` on the flat netlists of both levels (func, top at
``d24fc7e``, partition at ``c07b33a``):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Cap
     - ``f49de34`` (``top_s6b``), SS
     - ``d24fc7e`` (``top_s7e``), SS
     - ``d24fc7e``, FF
   * - core_clk insertion
     - 650
     - 670.4
     - 646.5
     - 456.1
   * - core_clk skew across both levels
     - 120
     - 131.5
     - 111.0
     - 83.3
   * - egress capture registers, earliest
     -
     - 538.9
     - 535.5
     - 372.8
   * - partition registers
     -
     - 638.0 to 663.0
     - 614.1 to 639.1
     - 431.8 to 448.8
   * - cfg_clk insertion
     - 765
     - 793.0
     - 693.9
     - 481.5

The insertion keeps 3.5 ps to its cap, and sign-off's hold is thin at the
egress capture registers (+1.1 ps in func at FF) and on the AXI inputs in
shift (+0.9 ps at FF). Not run on this layout in the series: the lane
budget, the hand-off views and the whole sign-off, which ``make signoff``
from a clean checkout runs.

