Top, plain divider a fixed lead ahead of the tap
================================================

This is the layout left in the build: the outline and clock of
``top_route_outline_clock`` (the band's density limits of
``top_route_band_density`` are gone, the seam is 4.32 um again), on the
partition's views of 00:08, with the cfg_clk divider plain and out of the
chains and clocked ``CTS_DIVIDER_LEAD`` (2) trunk stages ahead of the tap.
The first build of it left the nine H-tree buffers off the supplies, since
the hook joined supplies before it made them::

   check: supply pin partition_tree_root/VDD is not on a supply net
   unconnected_supply_pins 18

The hook now runs ``global_connect`` after the H-tree, and the tree stage
onward was built again, and once more after the hook's comments were
corrected; both builds gave the first build's figures at every stage (after
the tree func WNS -129.8 ps, TNS -72,391.5 ps, hold -6.4 ps), and the
insertion below was read on the second.

Findings
--------

The divider's hold check is gone. Three things are left.

Global routing overflows on 527 tracks over 401 gcell edges after repair
(289 in the run on the old views), tightest at (321.5, 206.3) um, 108% of
what detailed routing can fill, in the band where the trunk and the scan_clk
line reach the cfg_clk mux; every such edge still has free tracks, and
detailed routing left no markers. The route stage put in 20,667 hold buffers
(15,508 before); where they went was not read.

The worst setup path now starts at a route SRAM. The SRAMs hang on the
nearest leaf of the register tree, whose far leaves give them 270 ps of slew
and a clock up to 214 ps after the read stage's flops, and the word then
crosses 210 um of the row, 12 buffers, in the same cycle::

   Startpoint: u_route_w0_b0.u_ram (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_lookup.read_port[23]$_DFF_P_
     269.6    0.0  824.3 ^ u_route_w0_b0.u_ram/clk (fakeram_256x128)
   -148.8   slack (VIOLATED)

In shift, scan_clk reaches the cfg_clk mux by its own line, two stages
shorter than the trunk, and the cfg_clk tree (210 to 219 ps) is 90 to 130 ps
faster than the core tree, so hold misses from cfg_clk flops into core_clk
ones (-153.2 ps after the tree, -59.4 ps after routing, at
``u_config.sl2vl[306]``). The scan_clk line wants about 150 ps more at SS.

.. list-table::
   :header-rows: 1

   * - Figure (SS, flow estimate)
     - Placement
     - Tree
     - Routed
   * - func WNS
     - -104.0 ps
     - -129.8 ps
     - -148.8 ps
   * - func TNS
     - -11,738.9 ps
     - -72,391.5 ps
     - -96,888.2 ps
   * - func worst hold
     - 20.7 ps
     - -6.4 ps
     - -12.3 ps
   * - shift WNS
     - 22.7 ps
     - 109.4 ps
     - 114.1 ps
   * - shift worst hold
     - 20.7 ps
     - -153.2 ps
     - -59.4 ps

Insertion on the routed layout, from ``clock_report.tcl`` with one corner
loaded and global-route parasitics, the partition's own 166.0 to 203.0 ps at
SS and 101.8 to 132.0 ps at FF (its views at 20 and 40 ps of slew). The
divider is reported apart: it talks to itself alone::

   SS  partition pins 402.9 to 474.0, partition flops 568.9 to 677.0, SRAMs 599.9 to 824.3,
       top flops 527.9 to 813.7, cfg_clk flops 580.7 to 745.7, divider 221.1 to 262.0 ps;
       spread 296.5 ps across both levels, latest 824.3 ps
   FF  partition pins 264.5 to 311.0, partition flops 366.3 to 443.0, SRAMs 395.6 to 536.9,
       top flops 354.4 to 527.1, cfg_clk flops 349.5 to 451.0, divider 140.7 to 165.2 ps;
       spread 182.5 ps across both levels, latest 536.9 ps

cfg_clk is within its 765 ps; core_clk misses its 650 ps by 174 ps and its
120 ps of spread by 177 ps, mostly at the SRAMs and the top's gated flops.

Checks
------

``check_floorplan.py`` passes every item on the placed DEF (61.3%) and on
the routed one, with ``--final`` too: 62.7% of the 320,129 um2 core
(200,880 um2, 158,441 cells, 31,389 of them hold buffers), 18,044 of 18,044
scan flops on the 32 chains. The router left no markers and found no antenna
violations. ``make ingress_cluster.check CHECK_STAGE=5_route`` and
``check_flow.py`` on it::

   check_flow: ingress_cluster 5_route 5_route_func: unmatched_constraints 0.0, unconstrained_endpoints 5.0, setup_ps -148.8, hold_ps -24.1, illegal_macros 0.0, unconnected_supply_pins 0.0, unrouted_nets 0.0
   check_flow: ingress_cluster 5_route 5_route_shift: unmatched_constraints 0.0, unconstrained_endpoints 2133.0, setup_ps 114.1, hold_ps -59.4, illegal_macros 0.0, unconnected_supply_pins 0.0, unrouted_nets 0.0
   check_flow: ingress_cluster router markers 0
   check_flow: FAIL ingress_cluster: 5_route_func: unconstrained_endpoints 5
   check_flow: FAIL ingress_cluster: 5_route_func: setup slack -148.8 ps is not listed in signoff/pending
   check_flow: FAIL ingress_cluster: 5_route_func: hold slack -24.1 ps is not listed in signoff/pending
   check_flow: FAIL ingress_cluster: 5_route_shift: unconstrained_endpoints 2133
   check_flow: FAIL ingress_cluster: 5_route_shift: hold slack -59.4 ps is not listed in signoff/pending

The five func endpoints are ``axi_araddr[0:1]``, ``axi_awaddr[0:1]`` and
``cfg_clk_out``; the 2,133 in shift are the lane inputs of the partitions
(256 a port) and their markers. Neither comes from this run's changes, and
neither was looked into. The check reads hold at -24.1 ps where the stage
report reads -12.3 ps.

Not checked: sign-off, extracted parasitics, clock slew at the SRAM pins
against a limit, IR drop.
