Port partition implementation
=============================

The port partition ``ingress_port`` is hardened once and placed eight times
in the north row of the top. Its flow builds it stage by stage, from the RTL
to the views that the top reads.

Running the flow
----------------

Each level has its settings in ``flow/LEVEL/config.mk`` and its hooks beside
them. The project's ``Makefile`` has a target for each stage of each level,
named ``LEVEL.STAGE``:

.. code-block:: sh

   make ingress_port.place      # synthesis, floorplan and placement
   make ingress_port.abstract   # through routing, then the views for the top
   make                         # every level, through its views

The stages are ``synth``, ``floorplan``, ``place``, ``cts``, ``route``,
``final`` and ``abstract``. A stage runs again when the content of its inputs
changes: its files, the settings of its stage in ``config.mk``, or the stage
before it. Each stage keeps a hash of these in
``build/flow/LEVEL/stamps/STAGE.hash``, and dates play no part. Results go
under ``build/``, which is a link to ``/var/cache/igr/build`` where that
folder exists and is writable, and a plain folder otherwise. The tools and
their versions are listed in the tools folder's README.

After placement, routing and the clock tree, the flow writes a DEF, a
picture (``reports/.../STAGE.png``) and the slow-corner timing of both modes
(``reports/.../STAGE_func.rpt`` and ``STAGE_shift.rpt``).

Two more targets read the last built stage, or the database that
``CHECK_STAGE`` names (``5_route``, for example):

.. code-block:: sh

   make ingress_port.check    # integration checks in both modes, checks/STAGE_MODE.chk
   make ingress_port.clocks   # insertion and skew at SS and FF, checks/STAGE_clocks_CORNER.rpt

The hashes hold paths relative to the checkout and leave out the caller's
environment, so a clone in another folder whose ``build`` links to the same
cache reuses the stages built there.

Clocks and modes
----------------

The constraints are ``constraints/ingress_port.sdc``, in ps and fF. Sign-off
reads them once for each mode, with ``SIGNOFF_MODE`` set to ``func`` or
``shift``. The flow reads them with no mode, which gives the functional
clocks with ``scan_en`` left free. Once the tree is built, the flow also puts
``scan_clk`` on the ``core_clk`` port, physically exclusive with the functional
clocks, and frees the rx clock mux, so that hold repair sees the shift paths
between the core tree and the rx tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Modes
   * - ``core_clk``
     - port ``core_clk``
     - 640 ps
     - 20 / 10 ps
     - func
   * - ``rx_clk``
     - port ``rx_clk``
     - 1,280 ps
     - 35 / 10 ps
     - func
   * - ``scan_clk``
     - port ``core_clk``
     - 5,000 ps
     - 20 / 10 ps
     - shift

In shift mode the top drives ``scan_clk`` onto the ``core_clk`` port. The rx
clock mux takes its test clock from that port as well, so the core tree and
the rx tree start at one pin, and the partition's own timing covers the shift
hold between them. A test clock pin of its own would start the rx tree at a
different top net, whose delay the partition cannot see. The tree builder
drives the mux's test inputs as two more leaves of the core tree, so in shift
mode the rx registers take the clock about 200 ps after the core registers.
On the routed layout at SS, with global-route parasitics, the core registers
take it 209 to 232 ps after the ``core_clk`` pin and the rx registers 417 to
435 ps after it, and the Gray pointer's synchronizers meet shift hold by
224 ps (128 ps at FF).

``test_mode`` and ``scan_en`` are held at 0 in func mode and at 1 in shift
mode. In shift mode ``rx_clk`` is held at 0, because the mux is built with a
consensus term through which a free port would start a clock gating check.
In func mode ``core_clk`` is stopped at the two mux pins that take the test
clock (``set_clock_sense -stop_propagation``). The consensus term leaves one
of them open to the timer even with ``test_mode`` at 0, and the flow frees
``test_mode`` once the tree is built. Cell and net delays carry a 5% derate,
early and late.

Port budgets
------------

Every core port except the lanes and credit return is a wire-only stage to or
from a top register up to about 450 um away, which is 225 ps of repeated wire
at SS. The budgets count from the mean clock arrival at the partition's
registers (``at_mean_arrival``), and the constraints are read again after the
tree is built so that this mean is measured.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay
     - Derivation
   * - ``lookup_rsp_*``, ``eg_desc_ready``, ``eg_rd_*`` inputs, ``cfg_*``,
       ``rst_n``
     - in
     - 320 ps
     - top clock-to-output 50 ps, wire 225 ps, skew between levels 45 ps
   * - ``lookup_req_*``, ``buf_*``, ``eg_desc_*`` outputs, ``eg_rd_ready``,
       ``stat_event``
     - out
     - 300 ps
     - wire 225 ps, top setup 30 ps, skew between levels 45 ps
   * - ``credit_*``
     - out
     - 280 ps
     - the top's 256 ps budget, and 24 ps of port buffer and wire above the
       partition
   * - ``rx_lane_*``
     - in
     - -340 to 340 ps from the falling edge of ``rx_clk``
     - data valid 300 ps either side of each rising edge, against the clock
       pin
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2,000 ps of ``scan_clk`` in shift mode, as the core ports in func mode
     - long wires from the top's southwest corner
   * - ``rx_lane_*``, ``rx_rst_n``
     - in
     - 2,500 ps of ``scan_clk`` in shift mode
     - the tester holds them still through the shift and moves them with a
       new pattern, half a shift period after the clock edge

This leaves the partition 300 to 320 ps of the 640 ps period on each port
path, so every core input must be registered before it feeds deep logic.
Outputs drive a 4 fF load, which is about 20 um of top wire and one repeater.
The views for the top are written with ``SDC_FOR_VIEWS=1``, which leaves out
the driving cells, one session for each corner and mode: the functional view
``ingress_port_CORNER.lib``, which the top's layout and sign-off read, and the
shift view ``ingress_port_CORNER_shift.lib``, which times the lane pins
against ``scan_clk`` at the ``core_clk`` pin and serves the top's own check
in shift mode.

Clock crossings
---------------

``rx_clk`` and ``core_clk`` are asynchronous. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` and has its hold check removed. No
other path crosses, and no clock groups are declared.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Reason
   * - ``u_aligner.write_gray`` (rx_clk)
     - first stage of ``u_aligner.g_sync[*].u_sync``
     - 640 ps
     - Gray pointer bits arrive well within one write period of each other
   * - every other rx_clk register, which is a FIFO entry
     - core_clk registers
     - 640 ps
     - the head entry's flags are loaded when the last synchronizer stage
       shows the pointer, two core periods after the first stage can take it,
       and half of those 1,280 ps is margin for the storage's gated clocks
   * - port ``rx_rst_n``
     - ``u_rx_reset_sync`` and ``u_rx_reset_core_sync``
     - 640 ps
     - both domains see the release within a cycle of each other

These names follow the RTL. A renamed register makes the constraint match
nothing, which the early sign-off run reports. The FIFO bound is written from
clock to clock, because synthesis puts no clock gate on a register that an
exception names.

Outline
-------

The outline is set after synthesis by ``flow/common/outline.tcl``, which
writes it to ``build/flow/ingress_port/outline.mk``. Its width is fixed at
92.016 um, and the top places the eight outlines at a pitch of 96.336 um
(channels of 4.32 um). Its height follows from the synthesized area, grown by
1.344 for scan flops and buffers, at the 68% target, and rounded up to whole
rows of 0.27 um. The core is inset by 1.08 um on every side. At depth 8 the
synthesized area of 6,866.7 um2 gives a core of 89.856 x 151.20 um and a die
of 92.016 x 153.36 um, 4 um taller than the plan's core. The derivation for
each depth is in :doc:`floorplan`.

At depth 8 the partition has been placed only in a trial copy (record "Port
partition, cells against deskew depth"), where it took 37,289 cells. The
routed figures on this page come from the last recorded routed run, run 7 of
"Port partition, shift-mode hold" (record "Port partition, core_clk
insertion"), which was built at depth 18 on a die of 92.016 x 176.04 um. The
routed partition at depth 18 on its earlier 190.08 um outline reached 65%
utilization (record "Port partition, routed with views"), below the
68 +/- 2% band.

Pins
----

Every pin is on M5 at the die edge and is placed by
``flow/ingress_port/pins.tcl``.

.. list-table::
   :header-rows: 1

   * - Edge
     - West half
     - Centre
     - East half
   * - north
     - lanes 0 and 1 (data bits ascending, start and marker between bits 31 and 32
       of each lane)
     - ``rx_rst_n``, ``rx_clk``
     - lanes 2 and 3, then ``credit_*``
   * - south
     - ``scan_*``, ``test_mode``, ``rst_n``, ``buf_wr_*``
     - ``core_clk``
     - ``buf_rd_*``, ``eg_*``, ``lookup_req_*``, ``lookup_rsp_*``, ``cfg_*``,
       ``stat_event``

The buffer and egress pins sit near the middle, above the packet SRAM pair's
channel. The lookup pins lie east of them, toward the lookup engine at the
middle of the top, and test and reset lie west, toward the top's southwest
corner.

Lane strip
----------

Each lane's 66 capture registers are kept in its own quarter of a strip along
the north edge, lane 0 at the west, under the lane's pins. Each quarter is as
high as its cells need at 60% density (2.16 um). The deskew FIFO entries are
not held in the strip. In a region they gathered at its south edge with their
read multiplexers, and global routing overflowed on a quarter of the die
(run record "Port partition, lane strip and global routing"). Left free, nine in ten of them are placed
within 64 um of the north edge, below the capture registers.

Clock trees
-----------

The rx clock mux (``rtl/clock_mux.sv``) is built from two kit cells under
``dont_touch``, an inverter and an ``OA222x2`` with the consensus term. Mapped
from an ``assign``, the clock passed through logic, and synthesis then gated
no register behind it. With the kit cells, and the FIFO crossing bound
written by clock, synthesis at depth 18 inferred 2,599 clock gates over
15,261 bits, and the partition fell from 47,750 to 37,681 cells (record
"Port partition, clock gates on the rx domain").

Before the tree is built, ``flow/ingress_port/cts.tcl`` places the rx clock
mux under the ``rx_clk`` pin and puts two buffers behind it. One drives the
261 capture registers alone and the other the deskew FIFO and the rest of the
rx domain, so the capture registers get their own first branch. New lane data
arrives from 300 ps after each rising edge, so the capture clock must arrive
well before that.

The trees are built from ``BUFx12f`` and ``BUFx8`` SLVT buffers (``CTS_BUF_LIST``)
and timed on M5 wires (``set_wire_rc -clock -layer M5``), whose resistance
is about a third of the platform's estimate for clock wires.

The insertion that the tree reached, against its 180 ps share of the cap, is
given in :doc:`floorplan`.

After the tree is built, the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the measured
mean arrival, and timing is repaired.

Power grid
----------

The grid (``flow/ingress_port/pdn.tcl``) has rails on M1 and M2, straps on M5
(0.12 um every 5.4 um) and on M6 (0.288 um every 5.4 um), and its supply pins
on M6, where the top's M7 straps drop onto it. Signals route on M2 to M6.

Scan
----

After the floorplan, ``flow/common/scan_swap.tcl`` replaces every plain flop
with the scan flop of the same drive and threshold and ties its scan enable
to ``scan_en``. It also connects the test enable of every clock gate to
``scan_en``, so that gated flops shift. The synchronizer flops
(``*.u_sync.chain*``, ``u_rx_reset_core_sync``) and the reset synchronizer's
flops stay plain and out of the chains, so no chain ends on a synchronizer's
first stage.

After global placement, ``flow/common/scan_stitch.tcl`` cuts the core into
four upright bands of equal flop count and stitches one chain through each,
snaking from north to south in rows of 5.4 um. The core flops come first in
each chain, in their snake order, and the flops of the rx domain
(``SCAN_LAST_ROOTS``) follow in theirs, so that a chain steps onto the rx
tree once, from a core flop. In shift mode the rx tree is the later one, and
a chain that stepped onto it many times missed hold by up to 300 ps at each
step. Hold repair delays the one step, where the core period leaves room for
it. The core flop that the snake reaches last then closes the chain, so
that ``scan_out`` is driven from core_clk near the south edge, and the top
times it against the clock that its own chains run on. The step back from
the rx tree is launched late and caught early. Each step between the trees
passes a lockup latch (``DLLx1``) clocked by the launching flop, which opens on
its falling edge, so the flop on the other tree takes the bit half a shift
period later whichever tree is late. Outside shift the step onto the rx tree
is a crossing bounded to one core period, and ``scan_out`` leaves through a
buffer of its own.
``scan_in[c]`` feeds the first flop of chain ``c`` and the last drives
``scan_out[c]``. The ASAP7 scan flop has only an inverted output, so the
shifted data inverts at every stage.

.. list-table:: Scan in the last routed run (depth 18)
   :header-rows: 1

   * - Item
     - Count
   * - scan flops
     - 17,535
   * - flops kept plain
     - 21
   * - clock gates opened by ``scan_en``
     - 2,599
   * - flops per chain
     - 4,383 or 4,384
