Port partition, first placement
===============================

The first full run of ``ingress_port`` took the partition RTL through
synthesis (medium effort), the floorplan with scan swap and lane strip, and
placement without a timing repair. Synthesis gave 42,733 cells (14,556
registers) and 7,279.8 um2, and placement 48,210 instances.

Findings
--------

The scan swap replaces each flop by a new instance of the same name, so the
exceptions of the flow's constraints lost their objects and the floorplan's
SDC was written without them::

   [WARNING STA-3158] floorplan.tcl line 161, write_sdc: 4 exception(s) are
   left out: all objects of one of their lists are gone.

The floorplan hook now reads the constraints again after the swap. The rx
clock mux was mapped to an OA222 with a consensus term, so the free
``scan_clk`` port started a clock gating check against ``rx_clk``
(-646.3 ps of hold on ``_48645_/C1``). Each mode now holds its unused clock
port at 0.

The worst setup paths start at the ``rst_n`` port, which the partition reads
320 ps into the cycle, and run through the credit counters' adders::

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_credit.pending[62]$_SDFF_PP0_
   320.0  320.0 ^ input external delay
          732.5   data arrival time
         -154.5   slack (VIOLATED)

Of the failing endpoints, 108 start at ``rst_n``, 14 at ``cfg_sl2vl`` and 4
at ``eg_desc_ready``. These inputs need a register at the partition's edge,
which is an RTL change.

.. list-table::
   :header-rows: 1

   * - Figure (SS, func, placement)
     - Value
   * - WNS
     - -154.5 ps
   * - TNS
     - -10,766.6 ps
   * - worst hold, ideal clocks
     - -8.9 ps (``scan_in`` to the first scan flop)

Not checked: the shift mode before the clock-port fix, and any stage after
placement.
