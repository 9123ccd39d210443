Port partition, routed with views
=================================

The flow of "Port partition, capture branch and chain order" ran unchanged on the RTL
after its pipelining changes, through routing, the GDS and the views for the
top. Synthesis gave 47,750 cells (17,559 registers) and 8,539.1 um2, and the
outline became 92.016 x 190.08 um.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Placement
     - Clock tree
     - Routing (global-route parasitics)
   * - func WNS
     - 11.3 ps
     - 3.8 ps
     - 9.7 ps
   * - func TNS
     - 0
     - 0
     - 0
   * - func worst hold
     - 18.6 ps
     - 27.2 ps
     - 32.1 ps
   * - shift WNS
     - 2,783.9 ps
     - 2,767.7 ps
     - 2,764.2 ps
   * - shift worst hold
     - 1.9 ps
     - -313.3 ps
     - -210.0 ps
   * - cell area
     - 10,193 um2 (60%)
     - 10,917 um2 (65%)
     - 11,012 um2 (65%)

Global routing left no edge over capacity, and detailed routing ended with
no violation. The SLVT share at placement was 7.6% (4,172 of 54,542
instances).

The trees, from the tree builder's report::

   [INFO CTS-0901]  Latency 296.1 - 309.6 ps, skew 13.5 ps   (core_clk)
   [INFO CTS-0901]  Latency 6.7 - 241.0 ps, skew 234.3 ps    (rx_clk)

The core_clk insertion of about 300 ps is over the 180 ps that the plan gives
the partition of the 650 ps cap. The shift misses are the lane inputs and the
lane reset against the capture registers, whose shift clock arrives from the
``scan_clk`` pin on the south edge, as the record of the capture branch
shows.

Not checked here: extracted parasitics, the fast corner, the per-lane capture
budget, and sign-off timing of either mode.

Floorplan repair
----------------

The placed layout held 9,520 cells of the ``*xp*`` sizes that the platform
bars, 7,650 of them already at the floorplan: the stock floorplan step repairs
timing before any ``set_dont_use`` is read. The floorplan now only removes the
synthesis buffers (``REMOVE_ABC_BUFFERS``), and timing is repaired after
placement, where the barred cells are known.

.. list-table::
   :header-rows: 1

   * - Figure (SS, func unless noted)
     - Floorplan repair
     - Buffers removed
   * - placement WNS
     - 11.3 ps
     - 14.6 ps
   * - clock tree WNS
     - 3.8 ps
     - -0.3 ps
   * - routed WNS
     - 9.7 ps
     - 22.2 ps
   * - routed worst hold
     - 32.1 ps
     - 25.6 ps
   * - routed shift worst hold
     - -210.0 ps
     - -197.3 ps
   * - barred cells at the floorplan
     - 7,650
     - 0
   * - barred cells after placement
     - 9,520
     - 2,928
   * - routed cell area
     - 11,012 um2
     - 11,046 um2
   * - router violations
     - 0
     - 0

Placement still brings in 2,928 barred cells, from a step that was not
traced.
