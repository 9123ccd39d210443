Floorplan and clocking
======================

The top is a wide outline with the eight partitions in one row against its
north edge, where the PCS lanes and credit returns enter. The route SRAMs form
a row under the four middle partitions, and the packet SRAMs a row along the
south edge under their ports, where the egress crossbar connects. The AXI4-Lite
slave sits at the east end of the middle band, and the southwest corner is kept
free of macros for core_clk, rst_n and the scan ports.

Sizes
-----

The outlines start from the synthesized area, grown by about 12% for scan
flops and about 20% for tree, hold and repair buffers, over the target
utilization. The first estimate counts an ASAP7 flop at about 0.29 um2 and
another cell at about 0.1 um2. These figures are estimates until the first
synthesis and are set again from the first routed layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition, plan
     - Partition, 24-entry delay FIFO
   * - flops
     - 15,000
     - 18,100
   * - other cells
     - 25,000
     - 27,800
   * - synthesized area
     - 6,850 um2
     - 8,020 um2
   * - after growth (x 1.12 x 1.20)
     - 9,210 um2
     - 10,780 um2
   * - outline at 68%
     - 13,540 um2, 92 x 147 um
     - 15,850 um2, 92 x 172 um

The delay FIFO grows from the planned 12 words to the 24 that the
specification derives, which adds about 3,100 flops and their read mux to each
partition. The partition keeps its 92 um width, which the row fixes, and grows
north to south.

The top core is 812 um wide: eight partitions of 92 um with seven channels of
10.9 um, inside the 12 um limit. Its height is the partition row, the route
SRAM row and the packet SRAM row (84 um each), and 54 um of bands between
them, which is 147 + 168 + 54 = 369 um (2.2:1) in the plan and 394 um
(2.06:1) with the taller partition. If the first routed layout keeps the
taller partition, the width is widened to bring the outline back to about
2.2:1.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size
     - Placement
   * - ``u_route_w{0..3}_b{0..3}``
     - ``fakeram_256x128``
     - 16.72 x 84 um
     - one row of eight mirrored pairs under ``u_port2`` to ``u_port5``
       (401 um), about 50 um a pair with a 17 um channel
   * - ``u_buf{p}_{0,1}``
     - ``fakeram7_256x256``
     - 33.25 x 84 um
     - one mirrored pair under ``u_port{p}``, 66.5 um with a 25.5 um channel
       for the buffer pipeline and the ``eg{p}_*`` registers

Both macros have their pins on M4 along one long edge, so they are placed R0
or MY only, in pairs whose pins face a shared channel. Their Liberty is
typical only, so their arcs carry a 10% derate and every figure that rests on
them is an estimate.

The lookup engine, stash and insertion unit sit in the band between the route
SRAM row and the partitions, centred under ``u_port3`` and ``u_port4``. Stages
1 and 8 of the lookup round trip carry no logic and cover up to about 450 um
each, at roughly 50 ps per 100 um of repeated wire at SS. The farthest
partitions (``u_port0`` and ``u_port7``) are about 400 um from that centre.

Inside a partition, the lane capture registers and deskew FIFOs fill a strip
along the north edge, lane 0 at the west, with the rx clock entering at the
centre. Core logic flows south to the pins on the south edge, and
``core_clk`` enters at the centre of the partition.

Clock trees
-----------

``core_clk`` enters at the southwest corner. A trunk on M6 and M7 with a
double-width rule and LVT buffers runs along the middle band to the centre of
the sinks, and a balanced tree then reaches the eight partition clock pins,
the 32 SRAM clock pins and the top's flops. The pin of ``u_port7`` is about
1,060 um of wire from the corner, and its northeast flops about 120 um
further. The 650 ps insertion cap is split as 450 ps from the corner to a
partition's clock pin and 180 ps inside the partition, which leaves 20 ps. The
trunk must therefore average 42 ps per 100 um or better at SS, shift mux
included. The partition's own insertion is subtracted from the arrival wanted
at its pin, so that skew stays within 120 ps across both levels.

cfg_clk is divided from core_clk beside the slave at the east end and is
balanced against core_clk there, within its 765 ps insertion cap.

Each ``rx_clk{p}`` enters at the centre of its partition's north edge. The
264 lane capture flops (four lanes of 64 data bits and two flags) hang on
their own first branch, and the FIFO tree for the 5,544 deskew flops (four
lanes of 21 entries of 66 bits) follows it. The lane data is valid 300 ps
either side of each rising edge, so at each capture flop the clock arrival
minus the data arrival must stay between -250 and 250 ps at SS and FF, which
keeps 50 ps of the window on each side. It must also stay within 20 ps of the
lane's other capture flops, half the 40 ps lane budget, and the port's lanes
within the 80 ps port budget. The capture branch is held to the 380 ps
insertion cap and 60 ps skew.

Power grid
----------

The 2.5% static drop per rail (15.75 mV at 0.63 V) is split as 0.75%
(4.7 mV) inside a partition and 1.75% (11.0 mV) at the top. Partitions route
on M1 to M6 with their supply pins on M6, and the top's M7 straps cross the
partitions. The SRAMs are taken at 1.8 mW for each 256x256 and 1.1 mW for each
256x128, 46.4 mW in all, and the packet SRAM row along the south edge carries
most of it.
