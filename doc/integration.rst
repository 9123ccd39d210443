Integration
===========

The ingress cluster is one hard block with eight hardened port partitions
inside it. The chip carries four of them, one for each group of eight router
ports. This page lists what you must provide around the block and what you
must keep.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``rx_clk{p}``, ``rx{p}_rst_n``, ``rx{p}_lane_*`` and ``credit{p}_*``,
       centred on partition ``p``, port 0 at the west
   * - south
     - ``eg{p}_*`` under the SRAM pair of port ``p``
   * - east
     - ``axi_*``, ``cfg_rst_n``, ``cfg_clk_out``
   * - southwest corner
     - ``core_clk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in[31:0]``, ``scan_out[31:0]``

Place the block with its north edge toward the PCS. Keep the PCS within the
receive budget below, and the egress crossbar within the 320 ps port budget
(the far neighbour). The block uses M1 to M7. Its M7 supply straps must be
joined to the chip grid, whose own drop comes on top of the block's 2.5%.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - You provide
   * - ``core_clk``
     - 1.5625 GHz from the chip PLL at the southwest corner
   * - ``cfg_clk_out``
     - generated inside the block (core_clk divided by two); clock your
       AXI4-Lite master from it, or from its source phase
   * - ``rx_clk{p}``
     - the PCS's forwarded clock, 781.25 MHz +/-100 ppm, asynchronous
   * - ``scan_clk``
     - 200 MHz in shift mode

The SDC has two modes. In ``func``, core_clk, the generated cfg_clk and the
eight rx clocks are defined, the rx clocks are asynchronous to everything
else, and ``test_mode`` and ``scan_en`` are 0. In ``shift``, ``scan_clk``
drives every root and ``test_mode`` and ``scan_en`` are 1. cfg_clk_out stops
low while rst_n is low.

The clock insertion targets are not met yet. The first routed layout of the
block measured, at SS, about 1.1 ns from the core_clk pin to its latest
sinks against the 650 ps cap, a skew across both levels of 790 ps as
reported (most of it one flop) against 120 ps, and 917.7 to 1,130.6 ps at the cfg_clk flops against 765 ps. Inside
the partition the core_clk tree takes 174.0 to 229.6 ps at SS and 107.3 to
146.9 ps at FF. :doc:`floorplan` gives the split and the runs. Until the
block is signed off, balance your clocks against the figures of its
delivered timing models, not against the targets.

Receive timing
--------------

The PCS launches each lane word on the falling edge of ``rx_clk{p}``. At the
block pins the data is valid from 300 ps before to 300 ps after each rising
edge, PCS skew and jitter included. The block captures on the rising edge and
is constrained as an input delay of -340 to 340 ps on the falling edge,
against the clock pin. Inside the block every capture flop sees clock minus
data between -250 and 250 ps at SS and FF, and the per-lane capture-budget
report shows the spread of data minus clock arrival within each lane (40 ps
or less) and across a port's lanes (80 ps or less). You must route the lane
data and its clock to the pins as matched as the PCS figures assume.

Resets and their order
----------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Order
   * - ``rst_n``
     - 4 core_clk cycles
     - at power-up, with core_clk running; then wait for ``STATUS`` bit 0
       before route commands, and for ``credit{p}_init`` to fall before port
       ``p`` sends
   * - ``cfg_rst_n``
     - 2 cfg_clk cycles
     - with or after rst_n; it may be applied alone at any time
   * - ``rx{p}_rst_n``
     - 2 rx_clk{p} cycles with rx_clk{p} running
     - whenever port ``p``'s link restarts; alone or with the others

At power-up you can apply all resets together. Each reset can also be applied
alone in traffic, with the effects given in the specification. Lane words
are ignored until the port has aligned on markers, so the PCS may send
markers and idle words at any time after its rx reset. Packets must wait for
``credit{p}_init`` to fall.

Your AXI4-Lite master sees every ready and valid at 0 from the assertion of
``rst_n`` or ``cfg_rst_n`` until the interface leaves reset, a few cfg_clk
cycles after the later release (the specification gives the edges). Wait
for the readies rather than counting edges.

Hand-off views
--------------

The Makefile builds, for the block and for the partition: GDS, LEF, Liberty
timing models at SS and FF, the netlist, SPEF, the SDC of both modes and the
per-lane capture-budget report at both corners. Read the README for which of
these are signed off.

What you must keep
------------------

* The PCS must send alignment markers on all four lanes at the same position,
  at least once in every 4,096 lane words (``MARKER_INTERVAL``). The deskew
  relies on this spacing to absorb a lane clock 100 ppm fast.
* The lane skew of a port must stay within ``DESKEW_DEPTH`` lane words.
  The block is built at depth 8, which tolerates 8 words (10.24 ns), not the
  23 ns of the plan. A larger skew makes the port realign again and again.
* The link partner must keep the credit account of the specification: cells
  of 256 bytes, charged to the packet's VL as sent, with a per-VL reserve and
  a shared pool. It must send only when the packet's cells fit, stop while
  ``credit{p}_init`` is 1, and restart its counts from ``VL_RESERVE`` and the
  shared pool when it falls. ``credit{p}_init`` falls only once the lanes
  are aligned again, and a packet sent before that is discarded with no
  credit returned, so the partner must wait for it after every reset and
  realignment.
* Your egress must read every stored packet and free its cells. A port whose
  link restarts drains its buffer and aligns its lanes before it returns
  credit again.
* Each port takes at most one egress read every two cycles. A faster
  crossbar is held off by ``eg{p}_rd_ready`` and gets its data later, in
  order.
* The sum of the ``VL_RESERVE`` fields must be 64 cells or less.
