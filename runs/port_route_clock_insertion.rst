Port partition, core_clk insertion
==================================

The plan gives the partition 180 ps of the 650 ps core_clk insertion cap,
but the stock tree took about 300 ps inside it (the tree builder read
297.5 to 324.9 ps). The tree was timed on the platform's estimate for clock
wires (51 ohm/um) and built from whatever buffers the builder picked, at a
depth of 6 to 8.

Fix
---

``flow/ingress_port/cts.tcl`` now times the tree on M5 wires
(``set_wire_rc -clock -layer M5``, about 19 ohm/um), and ``CTS_BUF_LIST``
gives the builder ``BUFx12f`` and ``BUFx8`` only. The first routed run with
these used LVT buffers, and the last one SLVT. The SLVT share of the routed
partition is 7.7% (3,901 of 50,812 cells, fill and taps aside), well under
the 32% limit.

Insertion and skew were read by ``make ingress_port.clocks`` on the routed
database with global-route parasitics, func mode, from the core_clk pin to
the register clock pins. Skew here is the spread of those latencies.
``report_clock_skew`` in the same report reads more (110.7 ps at SS with LVT
buffers), because it counts the clock pins of the clock gates and the
uncertainty.

.. list-table::
   :header-rows: 1

   * - core_clk tree
     - Tree builder (SS)
     - Routed SS
     - Routed FF
   * - stock buffers, platform wire estimate
     - 297.5 to 324.9 ps
     - not measured
     - not measured
   * - BUFx12f and BUFx8 LVT, M5 wires (run 6 of "Port partition,
       shift-mode hold")
     - 232.3 to 245.4 ps
     - 202.4 to 259.4 ps, skew 57.0 ps
     - 118.6 to 157.3 ps, skew 38.8 ps
   * - the same in SLVT (run 7)
     - 200.9 to 216.1 ps
     - 174.0 to 229.6 ps, skew 55.6 ps
     - 107.3 to 146.9 ps, skew 39.6 ps

The routed run with SLVT buffers met timing in both modes at SS (func WNS
7.4 ps, TNS 0, hold 33.7 ps; shift WNS 2,361.7 ps, hold 33.7 ps) with 0
router markers, against func WNS 13.6 ps and hold 30.0 ps with LVT buffers.
Hold repair inserted 5,580 buffers, against 5,952. Two later runs, after
changes to comments and blank lines only, gave the same figures, and
``make ingress_port.check`` on the routed database found no unconnected
supply pin (4 before, on the two rx branch buffers, which ``cts.tcl`` now
joins to the supply nets with ``global_connect``).

The latest register is still 50 ps past the 180 ps share at SS, so the top
has to find those 50 ps in its own 450 ps, or the tree has to become shorter.
The latest registers are behind clock gates, which add a stage, and the
tree's 55 ps spread is as large as the rest of the reduction would need.

Not checked here: extracted parasitics, the rx tree's skew target (60 ps)
and the per-lane capture budget, which the SLVT tree also changes.
