Port partition, shift-mode hold
===============================

The routed partition missed shift-mode hold by 197.3 ps. In shift mode the
rx tree takes ``scan_clk`` from its pin on the south edge to the rx clock mux
under the north edge, so it runs about 200 ps behind the core tree, which
takes ``scan_clk`` through the ``core_clk`` pin.

Lane inputs and lane reset
--------------------------

The misses first seen were the lane inputs and the removal check of
``rx_rst_n``, both timed in shift mode against the scan clock with a
minimum input delay of 0. The tester holds these inputs still through the
shift and moves them only with a new pattern, so the constraints now give
them 2,500 ps, half the shift period, as both their least and greatest input
delay in shift mode. The lane budget of the func mode is unchanged. After
this (run 1), the worst shift hold moved to the scan chains::

   Startpoint: u_credit.pending[48]$_DFF_P_ (clocked by scan_clk)
   Endpoint: u_aligner.g_lane[3].u_lane.storage[1272]$_DFFE_PP_ (clocked by scan_clk)
     272.0   clock network delay (propagated)      launch, core tree
     472.2   clock network delay (propagated)      capture, rx tree
    -160.0   slack (VIOLATED)

Scan chains between the trees
-----------------------------

The chains are stitched by place, and the deskew FIFO lies among core
registers near the north edge, so each chain stepped between the trees
thousands of times. The flow never saw these misses, because it times the
functional clocks alone, where both trees start from their own pins.

Three changes followed, each checked by a routed run:

* After the tree is built, the flow's constraints add ``scan_clk`` on both
  clock ports, physically exclusive with the functional clocks, free the
  mux from its case analysis, and give the scan ports their shift budget on
  it. Hold repair then saw 4,467 endpoints and inserted 6,944 buffers, but
  left misses where the same SI endpoints had func setup to keep (run 2).
* The chains were cut into the core flops and the rx flops, each in its
  snake order. With the rx flops first (runs 3 to 5), only the four steps
  from ``scan_in`` onto the first rx flop missed hold, and their func setup
  budget from ``scan_in`` left no room for the delay that hold needs: run 5,
  with that setup path left out of the flow's repair, met hold but missed
  func setup by 505.5 ps at the same four endpoints, because sign-off's func
  mode times ``scan_in`` into SI too.
* With the rx flops last (run 6), each chain steps onto the rx tree once,
  from a core flop, where a core period leaves room for the hold buffers,
  and leaves it at ``scan_out``, which the crossing bound covers.

.. list-table:: Routed, SS, global-route parasitics
   :header-rows: 1

   * - Run
     - Change
     - func WNS
     - func hold
     - shift hold
   * - before
     - committed flow
     - 22.2 ps
     - 25.6 ps
     - -197.3 ps
   * - 1
     - lane and lane reset delays in shift
     - 15.3 ps
     - 30.3 ps
     - -152.5 ps
   * - 2
     - scan clock in the flow after the tree
     - 17.3 ps
     - 28.8 ps
     - -201.1 ps
   * - 3
     - rx flops first in each chain (and the rx clock gates)
     - 7.8 ps
     - 36.1 ps
     - -187.8 ps
   * - 4
     - scan ports on the scan clock in the flow
     - 18.9 ps
     - 37.2 ps
     - -140.6 ps
   * - 5
     - setup from ``scan_in`` to rx flops left out of the flow
     - -505.5 ps
     - 33.5 ps
     - 33.5 ps
   * - 6
     - rx flops last in each chain, run 5's exception removed
     - 13.6 ps
     - 30.0 ps
     - 30.0 ps

Run 3 also carried the clock gates of the rx domain (record "Port partition,
clock gates on the rx domain"), which changed the netlist. Runs 3, 4, 6 and
7 ended with 0 router markers; the others were not counted.

The stage report first read the constraints before the clocks were
propagated, so the port budgets counted from a register picked among equal
ideal arrivals. In run 6 that register lay behind a clock gate on the rx
tree, and the report showed the core outputs 148.2 ps short of shift hold.
``flow/common/report_stage.tcl`` now reads the constraints again on the
propagated tree, and the table gives run 6 as read that way. The stage
checks (``flow/common/check_stage.tcl``) still read them once, which moved
their shift setup figure to 2,374.2 ps in run 7, against 2,361.7 ps in the
report. Run 7 (record "Port partition, core_clk insertion") built the tree
from SLVT buffers and routed at func WNS 7.4 ps, func hold 33.7 ps and shift
hold 33.7 ps.

Not checked here: extracted parasitics, the fast corner, and sign-off
timing of either mode.
