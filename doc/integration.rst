Integration
===========

The ingress cluster (``ingress_cluster``) is one hard block with eight
hardened port partitions (``ingress_port``) in a row along its north edge. The
chip carries four of them, one for each group of eight router ports. Every
figure below names the run or record that gave it, and the runs are listed in
``runs/runs.csv`` and ``runs/signoff.csv``.

Pins and layers
---------------

The die is 812.592 x 397.17 um (run ``signoff_ingress_cluster_whole``). The
block routes signals on M1 to M7, and the partitions inside it on M1 to M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - ``rx_clk{p}``, ``rx{p}_rst_n``, ``rx{p}_lane_*`` and ``credit{p}_*``,
       straight above the partition pins that they feed, port 0 at the west
   * - south
     - M5
     - ``eg{p}_*``, centred under the channel of port ``p``'s packet SRAM
       pair
   * - east
     - M4
     - ``axi_*``, ``cfg_rst_n`` and ``cfg_clk_out``, in the band between the
       SRAMs and the partitions
   * - southwest corner, on the west edge
     - M4
     - from the bottom up ``core_clk``, ``rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
   * - top face
     - M7
     - ``VDD`` and ``VSS`` straps

Place the block with its north edge toward the PCS and its south edge toward
the egress crossbar.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - You provide
     - Period
   * - ``core_clk``
     - the chip PLL's clock at the southwest corner
     - 640 ps
   * - ``rx_clk{p}``
     - the PCS's forwarded lane clock, 781.25 MHz +/-100 ppm, asynchronous
       to core_clk and to the other ports
     - 1,280 ps
   * - ``scan_clk``
     - the tester's shift clock at the southwest corner, held low outside
       shift
     - 5 ns
   * - ``cfg_clk_out``
     - nothing; the block drives it (see below)
     - 1,280 ps

``rx_clk{p}`` may stop at any time. Port ``p`` then receives nothing until
``rx{p}_rst_n`` has been applied with the clock running again, and the other
ports are untouched.

The insertion below was measured by ``make signoff-clocks`` on flat timing
of both levels with extracted parasitics, on the layouts of ``67ca0ab``
(run ``scripts_s11b``). The rx_clk rows are the late clock arrival of the lane
capture paths of the same session.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - SS
     - FF
   * - ``core_clk``, insertion
     - 650 ps
     - 643.5 ps (top flops 540.3 to 630.5, SRAMs 533.0 to 596.4, partition
       registers 606.9 to 643.5)
     - 452.7 ps
   * - ``core_clk``, skew across both levels
     - 120 ps
     - 110.4 ps, counting the 96 egress capture registers, which are
       clocked early on purpose
     - 89.2 ps
   * - ``cfg_clk``, insertion (774 sinks)
     - 765 ps
     - 605.7 ps
     - 411.3 ps
   * - ``rx_clk{p}``, insertion to the capture flops
     - 380 ps
     - 226.6 ps
     - 140.4 ps
   * - ``rx_clk{p}``, skew in a port
     - 60 ps
     - 2.4 ps
     - 2.2 ps

Every clock meets its insertion cap, and the core_clk skew across both levels
meets its cap. core_clk keeps 6.5 ps to its insertion cap at SS, so a
chip-level tree that arrives later at the ``core_clk`` pin than the
insertion counts from (the SDC's driving cell at the port) takes it over.

The egress capture registers of each port are clocked 41 to 82 ps ahead of
the mean of the core_clk sinks at SS. The egress budgets at the pins do not change:
inputs may arrive up to 320 ps after the clock and must be held 0 ps after
it, against the mean.

Forwarded cfg_clk
~~~~~~~~~~~~~~~~~

cfg_clk is core_clk divided by two inside the block. The divider is a flop
(``u_cfg_divider``) on the core tree that toggles on every rising edge of
core_clk. Its output passes the cfg_clk test mux, which is the root of the
cfg_clk tree. ``cfg_clk_out``'s port buffer is driven from the level of
that tree, above the leaf nearest it, whose arrival comes nearest the mean
arrival of the cfg_clk registers, so that the pin follows the slave's
registers closely. cfg_clk_out therefore rises on every second rising edge
of core_clk, later than that edge at the core_clk pin by the trunk up to the
divider (264.3 ps at SS and 186.9 ps at FF in the clock run above), the
divider's clock-to-output delay, the mux, the cfg_clk tree down to that level
and the port buffer. The divider is held low by the top's reset register, so
cfg_clk_out stops low by the second core_clk edge after ``rst_n`` is
asserted, and it first rises at edge E4 after release (the specification's
reset table counts the edges). The phase of cfg_clk against core_clk is thus
fixed at every release of rst_n, and the block times every path between the
two clocks as a single-cycle path. Sign-off's timing of the final layout
(run ``top_slack6``) puts the rising edge at the ``cfg_clk_out`` pin 528.5 ps
after the edge at the ``core_clk`` pin at SS, 424.8 ps at TT and 369.9 ps at
FF (early arrivals, with the SDC's driving cell at ``core_clk``).

The SDC creates ``cfg_clk`` on the test mux's output as core_clk divided by
two, and ``cfg_clk_out`` on the port as a copy of it. The port has no output
delay. In shift, ``cfg_clk_out`` carries scan_clk through the same mux. Clock
your AXI4-Lite master from cfg_clk_out, because the AXI4-Lite budgets below
count from its pin.

Port budgets
------------

The SDC (``constraints/ingress_cluster.sdc``) states each budget as the
outside share of the period. Budgets on core_clk and scan_clk count from
that clock's arrival at the block's own registers, taken at the register
nearest the mean arrival (the SDC's reference pin). The block's insertion is
thus already taken out, and your registers on these paths should see the
clock at about the same time as the block's. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 4 fF. Cells and wires are derated
by 5% either way, and the SRAM arcs by 10%.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Delay outside the block
     - Counted from
   * - ``rx{p}_lane_*``, in
     - -340 to 340 ps
     - the falling edge of ``rx_clk{p}`` at its pin
   * - ``credit{p}_*``, out
     - 0 to 256 ps
     - core_clk at the block's registers
   * - ``eg{p}_*``, in and out
     - 0 to 320 ps
     - core_clk at the block's registers
   * - ``axi_*``, in and out
     - 0 to 576 ps
     - ``cfg_clk_out`` at its pin
   * - ``rst_n``, in
     - 0 ps, and at most 640 ps from the pin, no hold check
     - core_clk
   * - ``cfg_rst_n``, in
     - 0 ps, and at most 1,280 ps from the pin, no hold check
     - cfg_clk
   * - ``rx{p}_rst_n``, in
     - 0 ps, and at most 1,280 ps from the pin, no hold check
     - ``rx_clk{p}``
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 0 to 64 ps, and at most 2,560 ps from or to the pin, no hold check
     - core_clk at the block's registers

``test_mode`` and ``scan_en`` are 0 and ``scan_clk`` is held low in func.

The lane window is stated against the rx clock pin. The PCS launches each
lane word on the falling edge of ``rx_clk{p}``, and the data must be valid at
the block pins from 300 ps before to 300 ps after each rising edge, PCS skew
and jitter included. This is the input delay of -340 to 340 ps from the
falling edge. Route each port's lane data and clock to the pins as matched as
that window assumes. Inside the block the spread of data arrival minus clock
arrival at the capture flops must stay within 40 ps in a lane and 80 ps across
a port (see the open items).

.. list-table:: Shift mode (``shift``)
   :header-rows: 1

   * - Ports
     - Delay outside the block
     - Counted from
   * - ``eg*`` and ``axi_*`` inputs, ``credit*``, ``eg*`` and ``axi_*``
       outputs
     - 0 to 1,000 ps
     - scan_clk at the block's registers
   * - ``rx*_lane_*``, in
     - 2,500 ps, held still through the shift
     - scan_clk at the block's registers
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 0 to 2,000 ps
     - scan_clk at the block's registers
   * - ``rst_n``, in
     - 0 ps, at most 640 ps, no hold check
     - scan_clk
   * - ``cfg_rst_n``, ``rx*_rst_n``, in
     - 0 ps, at most 1,280 ps, no hold check
     - scan_clk

``test_mode`` and ``scan_en`` are 1 in shift, and ``core_clk`` and every
``rx_clk{p}`` are held low. The SDC has no capture mode.

Egress handshakes
-----------------

Every ``eg{p}_*`` input goes straight to a plain flop beside the pins, and
every output comes straight from a flop. Registering the pins changed two
things that your crossbar sees (:doc:`interface`, Egress):

* The descriptor port has a ready latency of two cycles.
  ``eg{p}_desc_valid`` is 1 in cycle k only if ``eg{p}_desc_ready`` was 1 in
  cycle k-2, and every cycle with ``eg{p}_desc_valid`` at 1 transfers a
  descriptor, whatever ``eg{p}_desc_ready`` is then. Your crossbar must
  therefore take up to two descriptors after it lowers ready. With ready held
  at 1, one descriptor can leave every cycle.
* Read data returns ``EGRESS_READ_LATENCY`` (9) cycles after the request is
  taken, one cycle later than before, when requests are taken at least two
  cycles apart. A port reads at most one word every two cycles, so a request
  taken sooner waits, and its data comes later, in request order.
  ``eg{p}_rd_ready`` falls only while taken requests wait.

The egress capture registers meet setup and hold in the whole sign-off of
the layout of ``d24fc7e`` (run ``clean_d24fc7e``, record "Top, whole sign-off
with the clock path thresholds"), with 1.1 ps of hold at FF.

Resets
------

Every reset enters a synchronizer that is asserted asynchronously and
released synchronously, except that the core side of ``rx{p}_rst_n`` passes a
three-stage data synchronizer on core_clk. Behind the core synchronizer,
``rst_n`` reaches the partitions' logic through three plain registers (two at
the top and one at each partition's pin), so it takes effect there within
three core_clk cycles with core_clk running, which the minimum length below
covers.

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

At power-up you can apply all resets together. Each reset can also be
applied alone in traffic, with the effects that the specification gives.
Lane words are ignored until the port has aligned on markers, so the PCS may
send markers and idle words at any time after its rx reset. Packets must wait
for ``credit{p}_init`` to fall. Your AXI4-Lite master sees every ready and
valid at 0 from the assertion of ``rst_n`` or ``cfg_rst_n`` until the
interface leaves reset. Wait for the readies rather than counting edges.

Test mode and scan chains
-------------------------

``test_mode`` at 1 puts ``scan_clk`` on the core_clk and cfg_clk roots at the
top. Each partition's ``core_clk`` pin then carries scan_clk, and the
partition's rx clock mux takes its shift clock from that pin, so the rx tree
shifts with the partition's core tree. ``scan_en`` at 1 shifts the chains,
and the tester must hold it for the whole shift.

The block has 32 chains, entered at ``scan_in[c]`` and left at
``scan_out[c]`` in the southwest corner. Chain ``c`` runs through chain
``c % 4`` of partition ``u_port{c / 4}`` and then through a band of the top's
flops nearest that partition. The reset synchronizers and the cfg_clk divider
stay out of the chains. Where a chain passes from core_clk flops to cfg_clk
flops it crosses once, through a lockup latch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - flops a chain
     - 3,931 to 4,810, not balanced
     - scan check of ``make signoff`` (``clean_d24fc7e``), layout of ``d24fc7e``
   * - scan flops in a partition
     - 14,927 on four chains
     - hand-off views, test build
   * - scan flops of the top
     - 19,611
     - scan check of ``make signoff`` (``clean_d24fc7e``), layout of ``d24fc7e``

The chains are uneven because the top's own flops join the chain of the
nearest partition, and the lookup engine sits at the centre. All 32 chains
shift a pattern through on the final netlist of ``d24fc7e``.

Power
-----

The supply pins are the top's ``VDD`` and ``VSS`` straps on M7 (0.544 um wide,
10.8 um pitch), and your grid must join them. Below them the top has straps
on M5 and M6 at a 5.4 um pitch and rails on M1 and M2. The M7 straps cross
the partitions and drop onto each partition's M6 supply pins. A partition's
own grid uses M1, M2, M5 and M6. The SRAMs' M4 supply pins join the M5 straps.

The specification allows a static drop of 2.5% per rail (15.75 mV at
0.63 V), split as 0.75% inside a partition and 1.75% at the top. That share
is the block's own, from its M7 pins inward. The drop of your grid up to
those pins comes on top of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static drop, partition
     - 0.47%
     - ``clean_d24fc7e``, the partition's whole run
   * - static drop, top
     - 1.22% on VDD, 1.27% on VSS
     - ``clean_d24fc7e``, the top's whole run, layout of ``d24fc7e``
   * - SRAM power taken for the drop analysis
     - 1.8 mW for each 256x256, 1.1 mW for each 256x128, 46.4 mW for the 32
     - the specification's, in ``signoff/ingress_cluster.limits.toml``
   * - power on the bench's workload, top, at TT
     - 430.1 mW: 347.4 mW in macros (the eight partitions at 20.19 mW each
       and the 32 SRAMs by their Liberty), 82.7 mW in the top's own cells
     - ``clean_d24fc7e``, the top's whole run, layout of ``d24fc7e``
   * - power on the bench's workload, partition
     - 20.19 mW
     - ``clean_d24fc7e``, the partition's whole run on the GDS that the top
       merges

Sign-off computes power on the final netlist with its parasitics, from a
simulated workload at the 640 ps period, without glitch power. It counts
each partition at the power of its own run.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases
under ``build/handoff/ingress_port/`` and ``build/handoff/ingress_cluster/``,
then reads each view back once and writes ``readback.rpt``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``LEVEL.gds``, ``LEVEL.v``
     - the final GDS and netlist; the top's GDS places the eight partitions
       and the 32 SRAMs, whose cells are empty because the kit has no SRAM
       layout
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - extracted from the routed DEF with the kit's RC rules and sign-off's
       cut resistances
   * - ``LEVEL_CORNER_MODE.lib``
     - timing models at SS, TT and FF in func and shift, written without
       driving cells; the top's models read the partition's
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, written at SS with its parasitics, so
       the reference arrivals of the port budgets are those of SS

The per-lane capture-budget report at SS and FF comes from
``make signoff-lanes``, after ``make signoff-flat``, and is committed as
``runs/lane_budget.rpt``. The views of the layouts of ``d24fc7e`` were built
and read back with a pass at both levels (``make handoff`` in run
``clean_d24fc7e``).

The top's sign-off and its flow do not use these views. They take the
partition's LEF, its GDS and its slow, typical and fast Liberty from the
partition's own flow results, which are written in func mode. In shift, those
models leave the partitions' lane pins without a clock.

Sign-off state
--------------

On the layouts of release 1.5 (:doc:`release`), both levels pass their whole
sign-off (runs ``port_s12a`` and ``top_s12a``), port skew included (31.1 ps
at FF against 32 ps). Flat timing across both levels passes in both modes at
SS and FF, and so do the clock and lane scripts (run ``scripts_s11b``).
These items stay open, each in ``signoff/pending``, the design review or
:doc:`release`:

* Scan: the 32 chains hold 3,998 to 4,874 flops and are not balanced, and the step
  from a partition's ``scan_out`` into the top's flops has no lockup latch.
* The flow's own integration check times a routed layout on its extraction
  and lists 12 unconstrained endpoints in func and 5 in shift, each named,
  and reads func setup -0.8 ps at an egress output port that sign-off
  reads met.
  The partition's shift-mode views (``ingress_port_CORNER_shift.lib``, beside
  the functional ``ingress_port_CORNER.lib``) time its lane pins against
  ``scan_clk`` at its ``core_clk`` pin; the top's check reads them in shift
  mode, while the top's layout stages and sign-off read the functional views
  in both modes.
* Margins: core_clk insertion keeps 6.5 ps to its cap at SS, and port skew
  keeps 0.9 ps to its limit at FF. The egress capture registers keep the
  thinnest setup and hold margins of the top, and their branches run on RVT
  under an SLVT tree (design review row V4).

What you must keep
------------------

* The PCS must send alignment markers on all four lanes at the same position,
  at least once in every 4,096 lane words (``MARKER_INTERVAL``) and at most
  once in every ``2 x DESKEW_DEPTH + 3`` lane words (19 at depth 8).
* The lane skew of a port must stay within ``DESKEW_DEPTH`` lane words. The
  block is built at depth 8, which tolerates 10.24 ns, not the 23 ns of the
  plan. A larger skew makes the port realign again and again.
* The link partner must keep the credit account of the specification, send
  only when a packet's cells fit, stop while ``credit{p}_init`` is 1, and
  restart its counts from ``VL_RESERVE`` and the shared pool when it falls. A
  packet sent before that is discarded with no credit returned.
* Your egress must read every stored packet and free its cells.
* The sum of the ``VL_RESERVE`` fields must be 64 cells or less.
