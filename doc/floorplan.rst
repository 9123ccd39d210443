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

Each outline is derived from the synthesized area, grown by 1.12 for scan
flops and 1.20 for tree, hold and repair buffers (1.344 in all), over the
target utilization. The partition's width is fixed by the row, and its
height follows from the area at 68%, rounded up to whole rows of 0.27 um. The
flow computes it after synthesis (``flow/common/outline.tcl``). The plan's
figures were estimates, with an ASAP7 flop at about 0.29 um2 and another cell
at about 0.1 um2.

.. list-table::
   :header-rows: 1

   * - Partition
     - Plan (estimate)
     - Depth 18
     - Depth 8 (built)
   * - synthesized cells
     - 40,000
     - 37,681
     - 34,010
   * - registers
     - 15,000
     - 17,559
     - 14,944
   * - synthesized area
     - 6,850 um2
     - 7,900.4 um2
     - 6,866.7 um2
   * - after growth (x 1.344)
     - 9,210 um2
     - 10,618 um2
     - 9,229 um2
   * - core at 68%
     - 92 x 147 um
     - 89.856 x 173.88 um
     - 89.856 x 151.20 um
   * - die (1.08 um margin)
     -
     - 92.016 x 176.04 um
     - 92.016 x 153.36 um
   * - placed cells (taps aside)
     -
     - 41,497
     - 37,289

The depth 18 and depth 8 columns come from the record "Port partition, cells
against deskew depth", whose depth 8 build was a trial placement. The plan's
column counts a 12-word delay FIFO, and the 24 words that the specification
derives add about 3,100 flops and their read multiplexer. No routed run of
the partition at depth 8 is recorded yet.

The top's core is derived the same way at 62%, from the partition at depth 8
(``flow/ingress_cluster/config.mk``):

.. list-table::
   :header-rows: 1

   * - Top
     - Area
   * - eight partitions, 92.016 x 153.36 um each
     - 112,892 um2
   * - 16 route SRAMs
     - 22,472 um2
   * - 16 packet SRAMs
     - 44,688 um2
   * - the top's own cells
     - 18,500 um2
   * - total, and the core at 62%
     - 198,552 um2, 320,245 um2
   * - core, die
     - 810.432 x 395.01 um, 812.592 x 397.17 um

The top's own cells took 20,880 um2 on the first routed layout, 2,900 um2 of
it in hold buffers between the core_clk and cfg_clk trees, and 18,500 um2 is
allowed for them with the trees balanced. The partitions stand in one row
with channels of 4.32 um between them, well inside the 12 um limit, so the
row is 8 x 92.016 + 7 x 4.32 = 766.4 um wide. The core is made just wide
enough for the row to clear the 20 um southwest corner keepout, with 22 um
at each end, and the rest of the area goes into height. The outline is
therefore 2.05:1, a little short of the 2.2:1 that the requirements ask. A strip of 4.32 um
north of the row holds the buffers of the lane and credit pins. The route
SRAM row stands 4.32 um above the packet SRAMs, and the band of 64.7 um
between it and the partitions holds the lookup engine, stash and insertion
unit.

Placement regions hold registers where their paths need them. Both reset
synchronizers, and the gate that joins ``rst_n`` and ``cfg_rst_n`` for the
cfg_clk one, sit in a 20 um square at the centre of the band, since from the
southwest corner the reset registers of the eastern credit and buffer channel
logic were one hop of up to 1,150 um away, more than a core period allows.
Each reset pin reaches that square through a line of ``BUFx12f`` buffers, one
every 90 um (``RESET_LINE_*``), placed with the clock trunk and kept out of
repair. Without it, slew repair after global routing strung 28 small buffers
along the 480 um from ``cfg_rst_n`` on the east edge, and recovery missed its
one-period bound by 24.6 ps at SS. Each port's egress pin buffers sit in a
region 16.2 um high at the foot of its packet SRAM channel, beside the egress
pins, and its partition-side skid buffers in a strip 8.64 um high under the
partition (``FLOORPLAN_PARTITION_SKID_HEIGHT``), so that each takes its late
end of a handshake from close by and the other from a register across the
band.

The top's placements on the partition's own views and its first route were
made on an earlier core of 888.192 x 403.92 um, derived from a partition
190.62 um high (record "Top, placement on the partition's own views"). The
first routed top reached 63.5% utilization there (record "Top, first route
to GDS"). The present outline has not been placed or routed.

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
     - one row of eight mirrored pairs centred under ``u_port2`` to
       ``u_port5``, 4.32 um above the packet SRAMs, 51.8 um a pair with an
       18.36 um channel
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

``core_clk`` enters at the southwest corner through the test clock mux. A
trunk of ``BUFx16f`` buffers at a fixed spacing (``CTS_TRUNK_BUFFER`` and
``CTS_TRUNK_SPACING``), on M6 and M7 with a double-width rule, runs up the
west edge and along the middle band to the centre of the sinks. The runs
below used LVT buffers every 100 um, with the sink centre at x 467.5 um. Balanced trees below its tap reach the
eight partition clock pins, the top's flops and, from the nearest leaves, the
32 SRAM clock pins. The cfg_clk divider is clocked from the tap, and the
cfg_clk tree is built from its output.

The plan splits the 650 ps insertion cap as 450 ps from the corner to a
partition's clock pin and 180 ps inside the partition, which leaves 20 ps.
The partition's own insertion is subtracted from the arrival wanted at its
pin, so that skew stays within 120 ps across both levels. The runs so far
measured the following at SS, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Segment
     - Share
     - Measured
     - Run record
   * - corner to partition clock pin
     - 450 ps
     - 605.6 to 744.4 ps
     - "Top, first route to GDS"
   * - partition pin to its registers
     - 180 ps
     - 174.0 to 229.6 ps (107.3 to 146.9 ps at FF)
     - "Port partition, core_clk insertion"
   * - corner to every flop and SRAM
     - 650 ps
     - 431.0 to 1,221.0 ps (top flops), 896.7 to 1,098.7 ps (SRAMs),
       864.4 to 1,055.0 ps (partition flops)
     - "Top, first route to GDS"
   * - skew across both levels
     - 120 ps
     - 790 ps as reported, most of it the divider flop on the tap, and not
       read without that flop
     - "Top, first route to GDS"

The 650 ps cap and the 120 ps skew are not met yet. The top's routed run
took the partition's insertion from its older views (258.8 to 310.6 ps), not
from the SLVT tree. The mux and trunk alone take about 470 ps to the tap
(record "Top, core clock trunk and trees"), so the plan's split cannot be met
with this trunk, and the partition's latest registers are still 50 ps past
their 180 ps share. cfg_clk insertion (917.7 to 1,130.6 ps at its flops) is
over its 765 ps cap as well.

Each ``rx_clk{p}`` enters at the centre of its partition's north edge. The
lane capture registers hang on their own first branch, and the FIFO tree for
the 2,904 deskew flops (four lanes of 11 entries of 66 bits at depth 8)
follows it. The lane data is valid 300 ps either side of each rising edge, so
at each capture flop the clock arrival minus the data arrival must stay
between -250 and 250 ps at SS and FF, which keeps 50 ps of the window on each
side. It must also stay within 20 ps of the lane's other capture flops, half
the 40 ps lane budget, and the port's lanes within the 80 ps port budget. The
capture branch is held to the 380 ps insertion cap and 60 ps skew. The
branch is built and meets hold at SS (record "Port partition, capture branch
and chain order"), but the capture latency, its spread within each lane and
the rx skew have not been measured, and the per-lane capture-budget report
has not been run.

Power grid
----------

The 2.5% static drop per rail (15.75 mV at 0.63 V) is split as 0.75%
(4.7 mV) inside a partition and 1.75% (11.0 mV) at the top. Partitions route
on M1 to M6 with their supply pins on M6, and the top's M7 straps cross the
partitions. The SRAMs are taken at 1.8 mW for each 256x256 and 1.1 mW for each
256x128, 46.4 mW in all, and the packet SRAM row along the south edge carries
most of it.
