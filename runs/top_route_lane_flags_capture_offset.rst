Top, lane flag port buffers and the egress capture offset
=========================================================

The layouts of ``c035a23`` (run ``top_s9i``) missed two targets of the
project's own scripts (run ``scripts_s9i``): core_clk skew across both levels
read 120.6 ps against 120 ps, and lane 0 of ports 3 to 7 spread 46.6 to
47.3 ps against the 40 ps lane budget. Both causes lie in the top; the
partition was not laid out again.

Lane flags
----------

A lane's start and marker flags reach their capture flops through an AND
gate of the flop's synchronous reset inside the partition, which the data
bits do not pass, so on every port they are the lane's latest bits (about
56 to 65 ps from the partition pin at SS against about 26 ps for a data bit,
on the partition's own extraction). The flat lane paths of ``scripts_s9i``
put lane 0's start flag at 92.6 ps from the top's pin on ports 0 to 2 and at
101.3 ps on ports 3 to 7, against 54.5 ps for the earliest data bit.

The difference between the ports lay in the top's port buffers. A session on
the top's databases of each stage showed lane 0's flag buffers as BUFx2 after
global placement on every port (RVT on ports 0 to 2, LVT on 3 to 7), then as
HB1xp67 in LVT on ports 3 to 7 after placement repair, where they stayed, and
as BUFx3 and BUFx2 in SLVT on ports 0 to 2, which the tree stage's repair made
BUFx2 in RVT. The HB1xp67 drove the
partition pin at 38 ps of slew, against 20 ps for the BUFx2, and the
partition's input buffer and gate took about 9 ps more for it.

The same session with each candidate in place of port 3's flag buffers read
the partition pin at (SS, arrival after the port's 980 ps budget edge):

* HB1xp67 in LVT: 1015.2 ps, 38.2 ps of slew;
* BUFx2 in RVT: 1012.7 ps, 19.8 ps;
* BUFx2 in SLVT: 1002.2 ps, 14.4 ps;
* BUFx3 in SLVT: 1000.2 ps, 11.7 ps;
* BUFx4f in SLVT: 1000.4 ps, 9.9 ps.

The tree stage now gives every start and marker port one BUFx3 in SLVT and
keeps it from later repair (``flow/ingress_cluster/lane_ports.tcl``,
``CTS_LANE_FLAG_BUFFER``): 64 buffers, of which lanes 1 to 3's start ports
drive pins that the partition leaves unconnected.

Egress capture offset
---------------------

The flat clock report of ``scripts_s9i`` put the earliest core_clk sinks at
the egress capture registers of ports 1 and 5 (520.8 and 526.0 ps at SS),
ahead of the route SRAMs (528.8 ps), with the latest partition flops at
641.4 ps. The capture registers are clocked ``CTS_CAPTURE_OFFSET`` ahead of
the tree's mean so that their hold at FF needs few pads; the offset is now
60 ps in place of 75 ps, which puts them after the route SRAMs.

Run ``top_s10a`` (``7764fb2``)
------------------------------

The top was laid out again from the tree stage on the placement of
``c035a23``. The tree stage's capture branches came 0.6 to 21.1 ps from their
target of 587.7 ps by its own estimate. Global routing ended at 190 tracks of
overflow on 183 gcell edges, and the ECO at setup +1.0 ps and hold +2.9 ps on
its extraction (it took ten capture pads off or made them faster, buffered
``axi_awvalid`` again, and clocked 129 registers later for setup).

* ``signoff run --only slack,electrical`` (run ``top_slack6``): PASS, setup
  +2.78 ps, hold +1.27 ps.
* Own scripts (run ``scripts_s10a``): flat timing PASS (func setup +2.19 /
  +129.08 ps, hold +11.92 / +5.87 ps; shift setup +274.96 / +418.09 ps, hold
  +15.39 / +3.71 ps at SS / FF); clocks PASS (core_clk insertion 643.5 ps,
  skew 110.4 ps at SS, earliest sink a route SRAM at 533.0 ps, top flops from
  540.5 ps); lanes PASS (every lane 26.7 ps or less and every port 27.4 ps or less at SS, lane 0 26.4 to
  26.7 ps on ports 0 to 2 and 21.2 to 21.8 ps on ports 3 to 7); SLVT share
  20.2% of the top's own cells, 12.2% over the cluster; utilization 63.0%.
* The flow's integration check on its own extraction (run ``check_s10_top``)
  reads func setup -1.4 ps at the egress capture register
  ``u_channel0.u_read_pin_skid.capture_data[5]`` from ``eg0_rd_cell[1]``, a
  path that sign-off reads met; it stands in ``signoff/pending`` as
  ``flow_ingress_cluster_setup``.

Whole sign-off of ``top_s10a``
------------------------------

``signoff run -j 10 --record`` in the checkout, on the layouts of
``7764fb2`` (1 h 55 min): SIGNOFF FAIL on the clocks check alone, with 28
checks passed (lock, size, structure, design, bench, placement, coverage,
crossings, grid, equiv, macros, parasitics, electrical, slack, gatesim,
corners, power, rtl, mutants, ir, routing, drc, exceptions, constrained,
sdc, lvs, levels, goals). Slack: setup +2.78 ps at SS; hold +13.0, +9.8 and
+2.5 ps in func and +13.0, +9.7 and +1.3 ps in shift at SS, TT and FF. IR
drop 1.01% on VDD and 1.17% on VSS; 425.6 mW on the workload at TT; mutants
29 of 30 and 19 of 20; lines 99.9% and branches 99.5%; levels reads the
partition's run ``port_s9b`` as PASS. The clocks check::

   pass port_skew/func/SS/core_clk: 0.02781 ns (at most 0.032), u_channel0.eg_rdata[150]$_DFFE_PP_/CLK at 0.5957, mean 0.5678; 0 of 2352 port registers over
   fail port_skew/func/TT/core_clk: 0.033656 ns (at most 0.032), u_channel0.eg_rdata[150]$_DFFE_PP_/CLK at 0.4855, mean 0.4519; 36 of 2352 port registers over
   fail port_skew/func/FF/core_clk: 0.038318 ns (at most 0.032), u_channel0.eg_rdata[150]$_DFFE_PP_/CLK at 0.4295, mean 0.3912; 64 of 2352 port registers over

The late registers are gated egress output registers (``eg_rdata``) of
channel 0, six to a clock gate, whose gates hang on leaves
(``clkbuf_leaf_121`` and ``_122``) below another leaf (``clkbuf_leaf_8``,
eleven loads, 69.7 ps at SS and 53.6 ps at FF on sign-off's extraction).
Their wire-heavy branch scales less from SS to FF than the rest of the tree,
so they sit 27.9 ps after the mean at SS and 38.3 ps after it at FF. The
ECO moves a late port register one stage up the tree, judged on its SS
arrival, and logged 47 of these as late but "behind no leaf buffer", since
they hang on a clock gate.

A trial (not kept) let the ECO move such a register's clock gate to the net
ahead of the leaf that drives it, and took every register from 22 ps at SS
in its session: it moved 145 registers or gates, ended at setup +0.8 ps and
hold +2.9 ps, and left the channel 0 gates on ``clkbuf_leaf_8`` with 27
loads and 127.5 fF, so that a gate left behind it came 49.4 ps after the
mean at FF (a session of the final layout at FF on the flow's extraction).
The ECO was then run again on the committed scripts, and rebuilt the DEF
of ``top_s10a`` byte for byte (the GDS differs in its time stamps).

Two more trials, on copies of the layout, were not kept either (figures from
sessions at FF on the ECO's extraction, where the layout of ``top_s10a``
reads its latest port register 36.4 ps after the mean):

* The late clock gates under each leaf took a sibling buffer of their own
  under the leaf's parent (``ECO_PORT_LATE`` 26; three leaves, ten gates).
  All seven loads of ``clkbuf_leaf_121`` were late gates, so the sibling
  took them all, and the latest register read 38.0 ps.
* Sizing up every buffer and clock gate on the clock paths of the registers
  over 30 ps (BUFx24 and ICGx8DC in place of BUFx12f, BUFx16f and the ICGs,
  in a session on sign-off's extraction) read 44.3 ps at FF against 37.5 ps
  before, since the larger inputs slowed the stages ahead of them.

The lateness lies in ``clkbuf_leaf_8``'s wire, ahead of the gates' own
leaves, so a mend has to build that branch again: in the tree stage, with
the port registers' arrivals judged at FF as well as at SS. The item stands
in ``signoff/pending``.
