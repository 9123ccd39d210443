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

``core_clk`` enters at the southwest corner through a port buffer and the
test clock mux (``OA222x2_ASAP7_75t_R`` as the RTL instantiates it, which
the timing ECO puts on its SLVT master ``OA222x2_ASAP7_75t_SL``).
A trunk of ``BUFx16f_ASAP7_75t_SL`` buffers then runs up the west edge and
along the middle band to the centre of the top's sinks (x 431 um), on M6 and
M7 with a rule of double width and spacing. Its buffers stand at equal steps
of at most ``CTS_TRUNK_SPACING`` (120 um), which gives seven buffers about
105 um apart. The first one stands beside the mux, so that the mux drives no
long wire. The last one is the tap, below which the tree builder makes the
tree of the top's registers and clock gates.

The stage ahead of the tap also drives the drop to the partitions, which you
find under the middle of the partition row (x 406 um, 5.4 um below the row).
A root buffer there drives a node at the centre of each half of the row, and
each node drives a leaf between two partition clock pins. Every pin therefore
has three buffers and 3.5 partition pitches (96.3 um) of wire behind the
root, and the eight pins arrive within 3 ps of each other. Each SRAM gets a
``BUFx12f_ASAP7_75t_SL`` of its own, placed beyond the macro edge that holds
its clock pin and driven from the parent of the nearest leaf buffers, so
that it takes its clock at the depth of the registers that it talks to. The
cfg_clk divider is clocked from the trunk two stages ahead of the tap
(``CTS_DIVIDER_LEAD``), and the cfg_clk tree is built from the mux behind it.

Budget
~~~~~~

The 650 ps cap at SS must cover the farthest partition register, in the
northeast corner of ``u_port7``. The partition adds 166 to 201 ps of its own
(its slow view, at 20 to 40 ps of input slew; 104 to 130 ps at FF), which
leaves its clock pin at most 449 ps after the corner. That pin lies about
975 um of wire from the corner by any route. The plan gives the port, its
buffer and the mux 85 ps and the 975 um 350 ps, or 0.36 ps/um, which is what
the trunk's seven stages took by sign-off on the layout routed at
``536ac90`` (218 ps for 628 um). The flow's estimate prices the same stages
at about 0.40 ps/um, which puts the pin near 475 ps. The top's registers and
SRAMs must arrive no earlier than the latest partition register less the
120 ps of skew. The table gives the plan and the flow's estimate after the
tree stage (placement parasitics, slow and fast views), for the hook before
this plan (trial t0) and as built (trial t3), both on one placement. Record
"Top, core_clk distribution from its segment budget" has the trials.

.. list-table::
   :header-rows: 1

   * - Segment (ps)
     - Plan, SS
     - t0, SS
     - t0, FF
     - t3, SS
     - t3, FF
   * - port and port buffer
     - 25
     - 25.1
     - 15.0
     - 25.1
     - 15.0
   * - test clock mux
     - 60
     - 60.5
     - 31.6
     - 60.5
     - 31.6
   * - trunk to the stage ahead of the tap
     - 195
     - 263.9
     - 196.6
     - 255.6
     - 194.7
   * - drop to the partition pins
     - 155
     - 187.9 to 190.4
     - 141.6 to 144.0
     - 196.3 to 198.4
     - 153.1 to 155.1
   * - partition pins
     - 435
     - 537.4 to 539.9
     - 384.8 to 387.2
     - 537.5 to 539.6
     - 394.4 to 396.4
   * - partition registers (pin and its view)
     - 601 to 636
     - 703.4 to 740.9
     - 488.8 to 517.2
     - 703.5 to 740.6
     - 498.4 to 526.4
   * - tap stage
     - 40
     - 43.2
     - 33.3
     - 49.1
     - 38.7
   * - top's tree below the tap
     - 196 to 330
     - 313.3 to 390.6
     - 208.2 to 288.2
     - 315.3 to 368.6
     - 208.3 to 273.8
   * - top's registers
     - 516 to 650
     - 706.0 to 783.3
     - 484.7 to 564.7
     - 705.6 to 758.9
     - 488.3 to 553.8
   * - SRAM clock pins
     - 516 to 650
     - 681.8 to 756.2
     - 465.3 to 550.3
     - 673.8 to 725.0
     - 469.5 to 519.1
   * - spread across both levels
     - 120
     - 101.5
     - 99.4
     - 85.0
     - 84.3
   * - cfg_clk registers
     - 765
     - 770.6 to 796.8
     - 475.0 to 494.3
     - 771.3 to 797.4
     - 479.5 to 499.0

The reasons for each choice are these:

- The trunk takes the shortest route, since every route from the corner to
  the centre of the row is 630 um long. In the estimate a 105 um step costs
  40 ps and a 90 um step 36 ps, so the longer step saves a buffer and about
  8 ps. Steps of 126 um (trial t4) put the pins 8 ps later, because the
  stage ahead of the tap, which also drives the drop, then took 90 ps.
- The drop has three levels instead of four. The repeater that stood between
  root and node cost as much as the root now spends on the 193 um wire to
  each node, so the pins arrive as before with two buffers fewer.
- The top's registers hang from one tap at the centre of its sinks. Four taps
  under the leaves of the drop (trial t2) made no tree shallower, because the
  tree builder's depth follows the sink count more than the span, and the
  registers came later.
- The SRAM buffers stand beside the clock pin. On the parent's side they
  stood 86 um from the pins of the route SRAMs, across the macro, and those
  pins took 184 ps of slew at TT. One round of lifting is kept, because in
  trial t1 a second round hung SRAMs from parents farther away and made them
  later.
- The port balance cells are ``BUFx4f``, so that eight registers behind one
  keep their clock slew. With the tree of t3 no port register needed one.
- The mux cell is built as the RTL has it, and dont_touch keeps synthesis
  and repair off it. It took 60.5 ps at SS by the estimate and 56.7 ps by
  sign-off's extraction, 9% of the cap. The timing ECO swaps it, the
  cfg_clk mux and the divider to the SLVT master of their footprint on the
  routed layout, which moved every core_clk sink 22.9 ps earlier in a
  session on sign-off's extraction (record "Top, clock path thresholds and
  chains of equal length").

On the routed and extracted layouts (top routed at ``1798738`` and finished
by the timing ECO of ``d24fc7e``, run ``top_s7e``; partition at
``c07b33a``), ``make signoff-clocks`` measured core_clk at 646.5 ps and
111.0 ps of skew across both levels at SS (456.1 ps and 83.3 ps at FF), the
top's registers at 535.5 to 646.5 ps (the egress capture registers from
535.5 ps), the SRAMs at 555.4 to 626.9 ps, the partition registers at 614.1
to 639.1 ps, and cfg_clk at 693.9 ps (481.5 ps at FF). All three meet their
caps. Before the ECO's clock path thresholds (layout of ``f49de34``) the same
script read 670.4 ps, 131.5 ps and 793.0 ps. The segments themselves do not
follow the plan. By the flow's estimate the partition pins arrive about
100 ps after it, since the trunk and drop are slower per um than the plan
assumes, and the latest register at 758.9 ps. The
sign-off timing of the layout routed at ``536ac90`` put its partition pins
at 500 ps, where this estimate reads 538 ps on the tree of t0, built by the
hook as it stood before this plan. The estimate is therefore likely
pessimistic by some 7%, but the two have not been compared on one layout.

cfg_clk starts at the divider, whose clock pin hangs on the trunk net one
stage ahead of the tap (``CTS_DIVIDER_LEAD``). The divider, an inverter of
its own (``CTS_DIVIDER_INVERTER``) and a buffer for its other loads
(``CTS_DIVIDER_BUFFER``) stand beside the cfg_clk test mux, and repair is
kept off the nets between them. Before that, placement repair had strung six
buffers and a delay cell between the divider and the mux's inverter, and slew
repair after global routing three more, and the divider and inverter took
295 ps at SS (flow estimate after routing, layout built at ``0deb4a9``'s
parent). The tree builder's cfg_clk tree then reaches the registers. In the
estimate of t3, with the old divider path and two stages of lead, they took
cfg_clk at 771.3 to 797.4 ps, 32 ps over the cap, and sign-off read 757.4 ps
on the layout of ``6ad086d``.

In shift, scan_clk reaches the cfg_clk mux along its own line of trunk
buffers and ``CTS_SCAN_DELAY_STAGES`` delay cells, which set the cfg_clk
registers' shift arrival against that of the core_clk registers. Repair is
kept off that line too, since in func it carries a constant and slew repair
had put five buffers on it (230 ps in shift).

The egress capture registers are clocked ahead of the tree. The egress
inputs are budgeted against the register nearest the tree's mean arrival (the
SDC's reference pin), and the timer gives no reconvergence credit between
that register's clock path and a capture register's. The 5% derates on the
two paths therefore take about 94 ps at SS and 62 ps at FF (sign-off timing of
the layout routed at ``569b8a8``). A capture register at the mean then needs
about 77 ps of data delay at FF to meet hold, and that delay takes about
184 ps at SS, all that setup leaves, so no number of pads meets both. Each
port's capture registers (the read buffer's capture flops and the descriptor
ready capture flop) hang on a ``CTS_CAPTURE_BUFFER`` of their own, led by a
``CTS_CAPTURE_HEAD`` from the tree net within ``CTS_CAPTURE_RADIUS`` of them
whose arrival comes nearest ``CTS_CAPTURE_OFFSET`` (60 ps) before the mean at
SS by the flow's estimate. At 75 ps the capture registers of two ports were
the earliest core_clk sinks of both levels, and the skew across both levels
read 120.6 ps against its cap of 120 ps (run ``scripts_s9i``); at 60 ps it
reads 110.4 ps (runs ``scripts_s10a`` and ``scripts_s11b``). The head buffer stands beside the feed's driver, so
that the branch's wire does not load the feed's own registers. Clocked 41 to
82 ps ahead of the mean of all core_clk sinks of both levels at SS (run
``scripts_s10a``), an input needs a few pads (136 on the 96 registers of
run ``top_s10a``), and the timing ECO sets their number. Sign-off exempts these registers from the port skew check
(``[[timing.offset]]`` in ``signoff/ingress_cluster.toml``). The budgets at
the pins do not change.

Timing repair is kept off every clock tree cell once the trees are built.
Setup repair had resized tree buffers to other sizes and thresholds (``BUFx4f``,
``BUFx8`` and ``BUFx24`` among the tree's ``BUFx12f``), and the top's
registers then spread over 110 ps after routing.

Not measured here: the partitions' own trees, which are measured only by
their own sign-off, and every flat figure across both levels, which needs a
routed and extracted top. The slew at the clock pins was read on placement
parasitics only. With the tree of t3 the estimate gives 113.1 ps at TT at
the divider's clock pin, the worst of all clock pins, and 572 clock pins over
60 ps at TT, against 590 with the tree of t0, where the SRAM pins reached
184.1 ps.

Each ``rx_clk{p}`` enters at the centre of its partition's north edge. The
lane capture registers hang on their own first branch, and the FIFO tree for
the 3,168 deskew flops (four lanes of 12 entries of 66 bits at depth 8)
follows it. The lane data is valid 300 ps either side of each rising edge, so
at each capture flop the clock arrival minus the data arrival must stay
between -250 and 250 ps at SS and FF, which keeps 50 ps of the window on each
side. It must also stay within 20 ps of the lane's other capture flops, half
the 40 ps lane budget, and the port's lanes within the 80 ps port budget. The
capture branch is held to the 380 ps insertion cap and 60 ps skew. The
branch is built and meets hold at SS (record "Port partition, capture branch
and chain order"). On the final layouts (top at ``f49de34``, partition at
``c07b33a``), ``make signoff-clocks`` puts rx_clk at 214.9 ps of insertion
and 2.7 ps of skew in a port at SS (135.3 ps and 3.0 ps at FF), and the
per-lane capture-budget report (``runs/lane_budget.rpt``) gives a worst
spread of 32.6 ps within a lane and 32.6 ps across a port at SS, against
40 ps and 80 ps.

Timing ECO
----------

After routing, the ``eco`` stage of the top extracts the routed layout with the
kit's rules and cut resistances, as sign-off does, loads both corners, and
reads the functional constraints. A session ahead of it reads the shift
constraints on the same extraction, lists every endpoint short of
``ECO_SHIFT_HOLD_MARGIN`` of hold in shift, and writes the shift hold of
every endpoint within ``ECO_SHIFT_LIST_MARGIN`` for the later steps to keep.
The stage writes ``5_route.odb`` again from the route stage's database
(``ECO_INPUT``), so it can be run again alone, and logs every change with
the figures that decided it. Its steps, in order:

* Clock path thresholds. Ahead of both sessions, a script of its own gives
  the cells named in ``ECO_CLOCK_FAST_CELLS`` (the core_clk and cfg_clk test
  muxes and the cfg_clk divider, the only RVT cells ahead of the trees)
  their SLVT master, and those in ``ECO_CLOCK_SLOW_CELLS`` (the head and
  branch buffers of the eight egress capture branches) their RVT master,
  each in its footprint, so that no cell moves and no wire changes. The
  muxes bring every core_clk sink about 23 ps earlier, and the divider and
  the cfg_clk mux bring cfg_clk about 76 ps earlier again. The capture
  registers, which the tree clocks about 60 ps ahead of its mean, come 20
  to 33 ps later against the rest of the tree at SS (about 7 ps at FF),
  which keeps the skew across both levels within its cap (record "Top,
  clock path thresholds and chains of equal length").
* Egress capture padding. At each egress capture register
  (``ECO_CAPTURE_PINS``) a hold pad comes off while setup misses and hold
  keeps ``ECO_HOLD_MARGIN`` with the pad's fast delay gone, and up to
  ``ECO_HOLD_PADS_MAX`` go on while hold misses, each the first of
  ``ECO_HOLD_CELLS`` whose delay at SS, measured once it is in, setup can
  give, and each counted at its own delay at both corners.
* Shift hold. Each listed endpoint gets up to ``ECO_SHIFT_PADS_MAX`` pads,
  each the first of ``ECO_SHIFT_PAD_CELLS`` whose delay at SS, measured once
  it is in, its func setup can give.
* Late port registers. The port budgets count from the mean clock arrival at
  the port registers of each clock, at every corner. A port register clocked
  more than ``ECO_PORT_LATE`` ps after that mean at SS (in the session's
  derated arrivals) or at FF (its early arrival's distance from the early
  mean times ``ECO_PORT_FAST_SCALE``, fitted to sign-off's fast-corner
  arrivals on the layout of run ``top_s11a``) takes its clock from the net
  ahead of its leaf buffer, together with the other port registers of that
  leaf, where that brings them nearer the mean at both corners; a leaf buffer
  left without loads is taken off. A register that a clock gate drives stays
  on its gate; the buffer that drives the gate takes its clock one stage
  higher instead, where that brings the port registers below the gate nearer
  the mean at both corners. The step runs ``ECO_PORT_PASSES`` times, each
  pass routed and extracted before the next, since the moves load the nets
  ahead of them and make their neighbours later. A wire-heavy branch speeds
  up less from SS to FF than the mean, so the gated egress output registers
  of channel 0 were later against the mean at FF than at SS. The egress
  capture registers, early on purpose, count in neither the mean nor the
  moves.
* Clock-pin slew. A register clock pin above ``ECO_CLOCK_SLEW`` ps of slew at
  SS gets an ``ECO_CLOCK_BUFFER`` beside it. This serves the cfg_clk divider,
  which hangs on a trunk stage through a long branch.
* Hold behind moved clocks. A register clocked one stage higher launches
  earlier, and each end of its outputs takes that lead off its shift hold
  (as listed by the shift session) and is timed again in func. Where either
  falls below its margin (``ECO_HOLD_MARGIN`` in func,
  ``ECO_SHIFT_HOLD_MARGIN`` in shift), the end takes pads as in the shift
  hold step.
* Setup recovery, up to ``ECO_SETUP_ROUNDS`` rounds, each legalized, routed
  and extracted again. On each path that misses ``ECO_SETUP_MARGIN``, a
  buffer comes off where it drives one load, its driver drives it alone (or
  is of drive ``ECO_GATE_DRIVE`` or more and its other loads have
  ``ECO_SIDE_SLACK`` ps beyond the margin), the merged net spans at most
  ``ECO_MERGE_UM`` um (``ECO_STACK_UM`` behind a weaker gate), and hold keeps
  its margin in func and in shift without the buffer's fast delay. Flow
  repair leaves such buffers in chains on the long nets from the partitions'
  pins, several of them stacked at the pin, and as hold pads on D pins that a
  slow path shares with a short one. Gates on the path, the launching
  register among them, then take the SLVT master of their footprint
  (``ECO_SWAP_*``), which needs no new wiring, under the same hold test.
* Later clocks. A register that still misses takes its clock through the
  slowest of ``ECO_SKEW_CELLS`` beside it that its output paths and its
  inputs' hold in both modes allow and that keeps its clock at or below
  ``ECO_CLOCK_CEILING`` (655 ps at SS in the session's derated arrivals,
  about 642 ps in the clock report's), or else the register that launches
  its path takes its clock one stage higher where its own paths allow.
* Last capture trims. On the extracted layout, an egress capture register
  still short of setup loses the pad at its pin where hold keeps its margin
  without it, or else the nearest pad up its chain of single pads that is
  not yet on ``ECO_SWAP_VT`` takes that master, under the same hold test.
* Port buffers. Each input port of ``ECO_PORT_PATTERNS`` whose net reaches
  logic directly is buffered again with ``ECO_PORT_BUFFER``.

Three further moves were tried in trials of this stage and left out, each for
what it did (record "Top, setup recovery in the timing ECO"): taking off
buffers that drive several loads or that a weak gate drives over more than
a few um (the paths behind them lost more than the buffer took), stronger
drives (larger cells moved away and loaded the gate ahead), and moving a
register to a later leaf nearby (the leaf's wire made it later than its
buffer's arrival told, and its outputs missed by up to 17 ps).

Power grid
----------

The 2.5% static drop per rail (15.75 mV at 0.63 V) is split as 0.75%
(4.7 mV) inside a partition and 1.75% (11.0 mV) at the top. Partitions route
on M1 to M6 with their supply pins on M6, and the top's M7 straps cross the
partitions. The SRAMs are taken at 1.8 mW for each 256x256 and 1.1 mW for each
256x128, 46.4 mW in all, and the packet SRAM row along the south edge carries
most of it.
