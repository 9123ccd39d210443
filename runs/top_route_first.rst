Top, first route to GDS
=======================

This run took the top from the floorplan through scan, the clock tree, routing
on M1 to M7 and the GDS merge, with the route SRAM row 4.32 um above the
packet SRAMs (``MACRO_ROW_GAP``), scan_clk led to both of the cfg_clk mux's
scan inputs by a line of trunk buffers, and the cfg_clk divider clocked from
the trunk's tap. The merge first stopped on the partition, whose GDS the top
did not name::

   [ERROR] LEF Cell 'ingress_port' has no matching GDS/OAS cell. Cell will be empty.

``ADDITIONAL_GDS`` now names the partition's ``6_final.gds``, and the final
stage wrote ``6_final.gds``. Timing was not nearly met when detailed routing
started. The run went on so that the top has a routed layout to judge, and it
is not a candidate for sign-off.

Findings
--------

The gap cleared the seam: global-route overflow fell from 1,746 to 1,252
tracks and on M6 from 1,377 to 482. The rest lies in the middle band under
the trunk's tap (tightest gcell at 383, 195 um, 111%) and on M4 and M2. The
router left 7 markers, all M4 spacing, each 84 um long where two route SRAM
pairs abut on their pinless edges (x 289.6, 341.4, ... 600.6 um, every
51.84 um): the SRAMs' own M4 shapes stand too close there, so the pairs need
a small gap too.

Clocking the divider from the tap brought cfg_clk from about 450 ps after
core_clk to about 100 ps ahead of it, and the settings paths from cfg_clk to
core_clk then took 27,049 hold buffers after the tree and 8,734 more after
global routing, which raised the top to 162,771 cells. The worst func paths
are the AXI4-Lite handshake outputs, which the RTL gates with
``settings_chain[5]``, a core_clk register in the middle band, leaving them
29 ps of their cfg_clk budget::

   Startpoint: settings_chain[5]$_SDFF_PP0_ (clocked by core_clk)
   Endpoint: axi_arready (output port clocked by cfg_clk)
   -302.1   slack (VIOLATED)

and, after routing, the egress descriptor skid buffer of channel 5
(``u_channel5.u_desc_skid``, -287.6 ps). In shift the same AXI outputs miss
hold by -423 ps, since the cfg_clk flops get scan_clk earlier than the mean
arrival that their budget counts from.

.. list-table::
   :header-rows: 1

   * - Figure (SS, flow estimate)
     - Placement
     - Tree
     - Routed
   * - func WNS
     - -262.5 ps
     - -308.3 ps
     - -287.6 ps
   * - func TNS
     - -1,781.8 ps
     - -89,787.8 ps
     - -276,999.4 ps
   * - func worst hold
     - 22.7 ps
     - -461.9 ps
     - 4.5 ps
   * - shift WNS
     - 551.1 ps
     - 551.5 ps
     - 563.2 ps
   * - shift worst hold
     - 22.0 ps
     - -467.5 ps
     - -423.0 ps
   * - overflow / router markers
     -
     -
     - 1,252 tracks / 7
   * - area, utilization
     -
     -
     - 227,962 um2, 63.5% (``check_floorplan --final``)

Insertion on the routed layout, from ``clock_report.tcl`` with one corner
loaded (global-route parasitics); the partition's own insertion is 258.8 to
310.6 ps at SS and 143.1 to 169.9 ps at FF::

   slow  partitions 605.6 to 744.4, SRAMs 896.7 to 1098.7, top flops 431.0 to 1221.0,
         cfg_clk flops 917.7 to 1130.6, partition flops 864.4 to 1055.0 ps
   fast  partitions 411.8 to 526.4, SRAMs 602.1 to 748.5, top flops 307.1 to 829.2,
         cfg_clk flops 589.5 to 719.7, partition flops 554.9 to 696.3 ps

The earliest top flop is the divider on the tap, so the 790 ps spread that the
report gives across both levels is mostly that flop. Without it the spread has
not been read. Either way the 650 ps cap and the 120 ps skew are missed.
``check_floorplan.py --final`` passed every item on the final DEF, the
32 chains included (18,045 of 18,045 scan flops).

Not checked: sign-off, extracted parasitics, clock slew, IR drop, and the
partition's newer views. The partition flow was rerunning while this ran,
and the top used its views of 22:51.
