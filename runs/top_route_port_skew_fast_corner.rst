Top, late port registers judged at both corners
===============================================

The whole sign-off of the layouts of ``7764fb2`` (run ``top_s10a``) failed
one item: port skew of the core_clk port registers at TT and FF (33.7 and
38.3 ps against 32 ps), on the gated egress output registers of channel 0.
This record follows the mend in the timing ECO (``c836399``). The RTL, the
constraints, the partition and the top's stages up to routing are unchanged.

Where the late registers hang
-----------------------------

A session on the final layout of ``top_s10a`` with sign-off's extraction
dumped the clock arrival and clock path of every core_clk port register at
SS and at FF. All port registers are the top's own (the partitions are
macros). The latest lie at the west end of channel 0 (``eg_rdata``, x 58 to
78 um) behind one chain: the trunk buffer ``clkbuf_5_1__f`` at (161, 32) um,
a long wire to the leaf ``clkbuf_leaf_8`` (BUFx16f, 69.7 ps at SS and
53.6 ps at FF), its leaves ``clkbuf_leaf_121`` and ``_122``, and six clock
gates with six registers each. These came 31.6 ps after the mean at SS and
37.6 ps after it at FF; other gated groups behind their own leaf buffers came
28 to 33 ps after it at FF. The spread of all port registers ran from
-29.4 to +31.6 ps at SS and from -24.3 to +37.6 ps at FF. The wire-heavy
branch scales less from SS to FF than the mean, so a register judged at SS
alone was never late enough to move, and the ECO could not move a register
that hangs on a clock gate at all.

The mend
--------

The ECO's late port register step now judges each register at both corners:
at SS from its late arrival, at FF from its early arrival's distance to the
early mean, times ``ECO_PORT_FAST_SCALE`` (1.105, the SDC's late derate over
its early one, since the session holds early arrivals at the fast corner). A
register more than ``ECO_PORT_LATE`` (27 ps) after the mean at either corner
takes its clock from the net ahead of its leaf buffer where that brings it
nearer the mean at both. A register behind a clock gate stays on its gate;
the buffer that drives the gate takes its clock one stage higher instead,
where that brings every port register below the gate nearer the mean at both
corners.

A first run of the step (run ``top_s11x``, the same ECO without its last
step below) moved 73 registers and lifted two buffers, and the ECO ended at
setup -2.1 ps and hold -2.4 ps on three ends on its own extraction.
``signoff run --only slack,electrical,clocks`` on it (run ``top_slack7``)
passed electrical and failed slack on hold at FF in func and in shift:
-3.16 ps at ``u_channel0.u_desc_skid.spare[15]`` from ``spare[8]``, a scan
path, with three ends short (-7.6 ps in all). The launch registers had been
clocked one stage higher, which takes their lead off every short path from
them, and the shift hold list that the ECO pads was made before the move.
The clocks check of that run had not ended when it was stopped.

So the ECO now pads the ends behind moved clocks: every end of a moved
register's outputs takes the largest lead at FF among its moved launch
registers off its listed shift hold and is timed again in func with the
moved clocks, and where either falls below its margin it takes pads of
``ECO_SHIFT_PAD_CELLS`` that func setup can give.

Run ``top_s11a`` (``c836399``)
------------------------------

The layouts of both levels were built again from an empty ``build/`` at
``c836399`` (``make ingress_port.abstract ingress_cluster.final``). The
partition came out as in ``port_s9b`` (flow setup +13.7 ps and hold +32.9 ps
after routing, 47,092 placed cells). Global routing of the top ended at 214
tracks of overflow on 207 gcell edges, which detailed routing cleared with no
marker. The ECO started at setup -49.1 ps and hold -29.0 ps on its
extraction and logged:

* 96 capture registers, 136 pads put on; 572 pads for hold in shift;
* 2,370 core_clk port registers clocked 267.1 to 626.1 ps at SS (mean
  596.1 ps) and 161.1 to 378.3 ps at FF (early, mean 348.4 ps);
* ``clkbuf_leaf_121`` lifted onto ``clknet_5_1__f`` (49.4 ps ahead at SS and
  29.6 ps at FF), its 42 port registers from 33.0 to 21.5 ps after the mean
  at worst; ``clkbuf_leaf_122`` likewise (46.5 and 27.5 ps ahead), its 10
  from 32.4 to 20.0 ps; 73 other late registers clocked one stage higher;
* 308 ends behind moved clocks, 6 padded (three scan inputs and three D pins
  of ``u_channel0.u_desc_skid``), none left short;
* end: setup -2.1 ps at ``u_channel1.u_desc_pin_skid.ready_capture`` and
  hold +1.2 ps on its extraction.

Checks on these layouts:

* ``signoff run --only slack,electrical,clocks`` (run ``top_slack8``):
  electrical PASS; slack PASS, 42 of 42, with setup +1.04 ps at SS at
  ``u_channel1.u_desc_pin_skid.ready_capture``, hold +13.0, +9.6 and +2.4 ps
  in func and +12.1, +9.6 and +0.26 ps in shift at SS, TT and FF (each at an
  egress capture register). The run was stopped before its clocks check
  ended, so that the whole sign-off could start; that gives the clocks
  figures below.
* Own scripts (run ``scripts_s11a``): ``make signoff-scripts`` PASS. Flat
  timing: func setup +1.12 / +127.22 ps, hold +11.92 / +2.32 ps; shift setup
  +274.96 / +418.09 ps, hold +15.39 / +1.63 ps at SS / FF. Clocks: core_clk
  insertion 643.5 ps and skew 110.4 ps at SS (earliest sink 533.0 ps), cfg_clk
  605.6 ps, rx_clk 226.3 to 226.6 ps with 2.4 ps of skew. Lanes: every lane
  26.7 ps or less and every port 27.4 ps or less at SS. SLVT share 20.2% of
  the top's 165,846 own cells, 12.2% over the cluster. Utilization 68.3% and
  63.0%.
* ``make ingress_cluster.equiv``: PASS. ``make ingress_cluster.scan``: every
  one of the 32 chains shifts a pattern through; the check fails on the
  chains' balance alone (3,998 to 4,874 flops). ``make ingress_cluster.xprop``:
  PASS.
* ``make ci-checks`` (run ``check_s11a``): both levels pass on their routed
  databases; the top's own extraction reads func setup -1.4 ps at the output
  port ``eg4_rdata[138]`` from ``u_channel4.eg_rdata[138]`` (and -1.3 ps at
  ``ready_capture``), which sign-off reads met, as listed in
  ``signoff/pending``.

Whole sign-off of ``top_s11a``
------------------------------

``signoff run -j 10 --record`` in the checkout, on the layouts of
``c836399`` (1 h 54 min): SIGNOFF FAIL, 27 checks passed (lock, size,
structure, design, bench, placement, crossings, coverage, grid, equiv,
gatesim, rtl, macros, power, mutants, ir, routing, parasitics, electrical,
slack, corners, drc, exceptions, constrained, sdc, lvs, goals), levels
failed and clocks open:

* levels: ``ingress_port: no run of its own has judged this GDS``. The
  partition had been laid out again from an empty ``build/`` with the same
  figures, but its GDS is a new file, which the partition's own run
  ``port_s9b`` never judged; the partition's whole sign-off was run again
  (below).
* clocks, port skew of the core_clk port registers::

   fail port_skew/func/SS/core_clk: 0.033081 ns (at most 0.032), u_channel0.eg_rdata[148]$_DFFE_PP_/CLK at 0.6009, mean 0.5678; 3 of 2352 port registers over
   fail port_skew/func/TT/core_clk: 0.036203 ns (at most 0.032), u_channel0.eg_rdata[148]$_DFFE_PP_/CLK at 0.4881, mean 0.4519; 28 of 2352 port registers over
   fail port_skew/func/FF/core_clk: 0.039321 ns (at most 0.032), u_channel0.eg_rdata[0]$_DFFE_PP_/CLK at 0.4305, mean 0.3912; 47 of 2352 port registers over

Every register over the limit at FF was in channel 0. The lifted buffers
had done their part (none of the registers below ``clkbuf_leaf_121`` and
``_122`` was over), but the clock paths of the late ones, read from the
final database, and sign-off's arrivals at SS and FF showed three causes:

* Registers left on a leaf whose neighbours had moved came later, since the
  net ahead, the clock gate's output, then carried the moved ones:
  ``eg_rdata[147:149]`` on ``clkbuf_0__029986_`` at 39.2 ps at FF while
  ``[144:146]`` had moved, and ``eg_rdata[0]`` on ``clkbuf_0__029962_``
  at 39.3 ps while ``[1:5]`` had moved.
* The two lifted buffers loaded ``clknet_5_1__f``, a 90 to 107 um net from
  (161, 32) um to the leaves at x 70 to 73 um, and the other gated groups
  below it (``clockgate$_1128``, ``_1129``, ``_1133``, ``_1134`` on
  ``clkbuf_leaf_5``) came 37.2 to 37.6 ps after the mean at FF. The session
  had judged the moves on wires that it had not extracted.
* The session's own figure at FF ran short of sign-off's. The same
  measure, taken in a session on the final layout and laid beside
  sign-off's arrivals for the 2,160 core_clk port registers that both count
  (the capture registers left out), fits sign-off's distance from the mean
  as 1.155 times the session's early one at FF and 0.86 times its late one
  at SS, with sign-off's own mean at FF about 4 ps earlier than that of
  these registers. With that fit the session put the latest register at
  40.3 ps at FF and 32.6 ps at SS, against sign-off's 39.3 and 33.1 ps.

The second mend (``565b525``)
-----------------------------

* The port registers of a leaf move together, judged on the worst of them,
  and a leaf buffer left without loads is taken off with its net.
* ``ECO_PORT_FAST_SCALE`` is the fitted 1.155, and ``ECO_PORT_LATE`` 25 ps,
  about 29 ps at sign-off at FF.
* The step runs twice (``ECO_PORT_PASSES``); the first pass is legalized,
  routed and extracted before the second measures again.

Run ``top_s11b`` (``565b525``), the top's ECO and final stages again on the
routed database of ``top_s11a``: pass 1 moved 115 registers with their
leaves (19 leaves; 18 leaf buffers left without loads were taken off), and lifted the buffers of
``clkbuf_leaf_121`` and ``_122`` again; pass 2, on the routed and extracted
result, moved nothing more (the late registers left hang on gates whose
buffer lift would have made them later). 392 ends lay behind moved clocks
and 5 took pads; the ECO ended at setup -2.2 ps and hold +1.2 ps on its
extraction. The session measure on the final layout, with the fit, puts the
latest port register 30.9 ps after the mean at FF and 25.3 ps at SS.

``signoff run --only slack,electrical`` on it (run ``top_slack9``):
electrical PASS; slack FAIL on one end, setup -1.79 ps at SS at
``u_channel1.u_desc_pin_skid.ready_capture`` from ``eg1_desc_ready``, with
+14.5 ps of hold at FF there. Its input runs through six hold pads, the last
one at the pin already on SLVT, and the ECO's last trim, which had left the
register at -2.2 ps on its own extraction, stopped at that pad.

Run ``top_s11c`` (``67ca0ab``)
------------------------------

The last capture trim now walks up the chain of single pads to the nearest
one not yet on ``ECO_SWAP_VT``. The ECO and final stages again, on the same
routed database: the late port register step as in ``top_s11b``; 11
capture pads moved to SLVT (``ready_capture`` of channel 1 to setup +6.7 ps
and hold +12.0 ps on the ECO's extraction); the ECO ended at setup +3.7 ps
with no end failing and hold +1.2 ps. The session measure on the final
layout, with the fit, again puts the latest port register 30.9 ps after
the mean at FF and 25.3 ps at SS.

* ``signoff run --only slack,electrical`` (run ``top_slack10``): PASS, setup
  +4.56 ps at SS, hold +0.67 ps at FF.
* Own scripts (run ``scripts_s11b``): ``make signoff-scripts`` PASS. Flat
  timing: func setup +6.97 / +125.61 ps, hold +11.92 / +2.43 ps; shift setup
  +274.96 / +418.09 ps, hold +15.87 / +1.23 ps at SS / FF. Clocks: core_clk
  insertion 643.5 ps and skew 110.4 ps at SS, cfg_clk 605.7 ps, rx_clk up to
  226.5 ps with 2.4 ps of skew. Lanes: every lane 26.7 ps or less and every
  port 27.4 ps or less at SS. SLVT share 20.2% of the top's 165,830 own
  cells, 12.2% over the cluster. Utilization 68.3% and 63.0%.
* ``make ingress_cluster.equiv``: PASS. ``make ingress_cluster.scan``: every
  chain shifts a pattern through; the check fails on the chains' balance
  alone (3,998 to 4,874 flops). ``make ingress_cluster.xprop``: PASS.
* ``make ci-checks`` (run ``check_s11_top``): both levels pass; the top's own
  extraction reads func setup -0.8 ps at the output port ``eg4_rdata[138]``
  from ``u_channel4.eg_rdata[138]``, which sign-off reads met, and shift hold
  +0.1 ps.

Partition, whole sign-off again (run ``port_s11a``)
---------------------------------------------------

``signoff run signoff/ingress_port.toml -j 8 --record`` in the checkout, on
the partition laid out again at ``c836399`` (1 h 4 min): SIGNOFF PASS with
27 checks. Setup +23.7 ps at SS and hold +12.0 ps, IR drop 0.52% on VDD and
0.55% on VSS, lines and branches 100%, mutants 29 of 30 and 20 of 20 (the
survivor: ``u_events.end_events[5]`` stuck at 0 in the event statistics,
``rtl/stat_events.sv`` line 25), power 19.76 mW.

Whole sign-off of ``top_s11c``
------------------------------

``signoff run -j 10 --record`` in the checkout, on the layouts of
``67ca0ab`` (2 h 7 min): SIGNOFF FAIL on one item, with 28 checks passed
(lock, size, structure, design, bench, placement, coverage, crossings,
equiv, parasitics, electrical, slack, grid, corners, gatesim, power, rtl,
mutants, macros, ir, routing, drc, exceptions, constrained, sdc, lvs,
levels, goals). The clocks check met every limit::

   pass port_skew/func/SS/core_clk: 0.023599 ns (at most 0.032), u_channel3.eg_rdata[250]$_DFFE_PP_/CLK at 0.5914, mean 0.5678; 0 of 2352 port registers over
   pass port_skew/func/TT/core_clk: 0.026087 ns (at most 0.032), u_channel0.eg_rdata[83]$_DFFE_PP_/CLK at 0.4779, mean 0.4518; 0 of 2352 port registers over
   pass port_skew/func/FF/core_clk: 0.031123 ns (at most 0.032), u_channel0.eg_rdata[83]$_DFFE_PP_/CLK at 0.4223, mean 0.3912; 0 of 2352 port registers over
   fail pending/port_skew/func/*/core_clk: nothing fails under the pending row ingress_cluster:clocks:port_skew/func/*/core_clk: remove the row

The row is taken out of ``signoff/pending``; no whole run has been made
since. Slack: setup +4.56 ps at SS (``u_channel2.u_read_pin_skid``
``capture_data[8]`` from ``eg2_rd_cell[4]``); hold +13.0, +9.7 and +0.67 ps
in func and +13.0, +10.9 and +0.98 ps in shift at SS, TT and FF. IR drop
1.01% on VDD and 1.17% on VSS; 425.6 mW on the workload at TT; mutants 29
of 30 and 19 of 20; lines 99.9% and branches 99.5%; levels reads the
partition's run ``port_s11a`` as PASS.

The latest port register at FF, ``u_channel0.eg_rdata[83]``, keeps 0.9 ps
to the limit; the session's fitted estimate had put the latest at 30.9 ps.
