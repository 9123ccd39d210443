Release 1.5
===========

Release 1.5 of the ingress cluster is the design at commit 67ca0ab, signed
off with the bench and sign-off configuration of commit 8e73f2a. Its RTL,
constraints and partition are those of release 1.3 (the partition laid out
again from an empty build folder, with the same figures); the top is laid
out again through its timing ECO, which release 1.4 left failing its port
skew at TT and FF:

* Late port registers are judged at SS and at FF, the fast corner's figure
  scaled by a factor fitted to sign-off's fast-corner arrivals (1.155), with
  a threshold of 25 ps (``c836399``, ``565b525``).
* The port registers of a late leaf move up the tree together, a leaf
  buffer left without loads is taken off, and a late register behind a
  clock gate lifts the buffer ahead of the gate one stage (``c836399``,
  ``565b525``).
* The step runs twice, the first pass routed and extracted before the
  second measures again (``565b525``).
* The ends of every moved register's outputs are timed again in func and
  their listed shift hold takes the move's lead; ends short of either
  margin take pads (``c836399``).
* The last capture trim swaps the nearest pad up a capture register's chain
  that is not yet on SLVT (``67ca0ab``).

The bench and the partition's sign-off change with it:

* ``reset_rx`` sends a fixed set of packets while ``credit_init`` is 1 and
  requires each drop event's count to rise by exactly what the drop
  priority gives (``05722d2``).
* The partition's sign-off runs the bench with the same second phases and
  random start as the top's (``8e73f2a``).

The records are ``runs/top_route_port_skew_fast_corner.rst`` and
``runs/signoff_bench_credit_init_drops.rst``.

Sign-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``ingress_port``
     - ``port_s12a``, ``signoff run -j 12 --record`` in the checkout
     - SIGNOFF PASS, 27 checks passed; setup +23.7 ps at SS, hold +12.0 ps
       at FF, IR drop 0.55%, coverage 100%, mutants 30 of 30 and 20 of 20,
       47,092 placed cells
   * - ``ingress_cluster``
     - ``top_s12a``, ``signoff run -j 12 --record`` in the checkout
     - SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, faults and
       record not applicable); setup +4.56 ps at SS, hold +0.67 ps at FF,
       port skew 31.1 ps at FF, IR drop 1.17%

Port skew of the top's core_clk port registers is 23.6 ps at SS, 26.1 ps at
TT and 31.1 ps at FF against 32 ps, with no register over. Slack passes in
both modes at SS, TT and FF: setup +4.56 ps at SS, hold +13.0, +9.7 and
+0.67 ps in func and +13.0, +10.9 and +0.98 ps in shift at SS, TT and FF.
IR drop is 1.01% on VDD and 1.17% on VSS, power 425.6 mW on the workload at
TT, mutants 29 of 30 and 19 of 20 (the survivors are design review rows M1
and M3), coverage 99.9% of lines and 99.5% of branches, and levels reads the
partition's run ``port_s12a`` as PASS.

The project's own scripts ran on the same layouts (run ``scripts_s11b``).
Flat timing across both levels passes (func setup +6.97 and +125.61 ps, hold
+11.92 and +2.43 ps; shift setup +274.96 and +418.09 ps, hold +15.87 and
+1.23 ps at SS and FF), as do the clock script (core_clk insertion 643.5 ps,
skew 110.4 ps; cfg_clk 605.7 ps; rx_clk up to 226.6 ps with 2.4 ps of
skew), the lane script, the SLVT share (20.2% of the top, 12.2% of the
cluster) and utilization (68.3% and 63.0%). The equivalence of the top's
final netlist to the RTL passes, the hand-off views of both levels are built
and read back with PASS, xprop passes, and the scan check fails on the
chains' balance alone (3,998 to 4,874 flops). No ``make signoff`` from a
clean checkout and no ``signoff run --release`` were made for this release.

Release 1.4
-----------

Release 1.4 of the ingress cluster is the design at commit 7764fb2. Its RTL,
constraints and partition are those of release 1.3; the top is laid out again
from its tree stage to meet two targets of the project's own scripts that
the layouts of release 1.3 missed:

* Lane capture budget: every lane start and marker port of the top drives its
  partition pin through one BUFx3 in SLVT, which later repair leaves alone.
  Placement repair had left these port buffers on ports 3 to 7 at HB1xp67,
  and lane 0 of those ports spread up to 47.3 ps against 40 ps; every lane
  now spreads 26.7 ps or less and every port 27.4 ps or less at SS.
* core_clk skew across both levels: the egress capture registers are clocked
  60 ps ahead of the tree's mean in place of 75 ps. At 75 ps they were the
  earliest core_clk sinks and the skew read 120.6 ps against 120 ps; it now
  reads 110.4 ps, with insertion 643.5 ps against 650 ps.

The record is ``runs/top_route_lane_flags_capture_offset.rst``.

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``ingress_port``
     - ``port_s9b`` (release 1.3; the partition is unchanged), ``signoff run
       -j 8 --record`` in the checkout
     - SIGNOFF PASS, 27 checks passed; setup +23.7 ps at SS, hold +12.0 ps
       at FF, IR drop 0.55%, coverage and mutants 100%, 47,092 placed cells
   * - ``ingress_cluster``
     - ``top_s10a``, ``signoff run -j 10 --record`` in the checkout
     - SIGNOFF FAIL on clocks alone, 28 checks passed (frozen, antenna,
       rebuilt, faults and record not applicable): port skew of the
       core_clk port registers 27.8 ps at SS, 33.7 ps at TT and 38.3 ps at FF
       against 32 ps (36 and 64 of 2,352 registers over at TT and FF)

The top's slack check passes in both modes at SS, TT and FF: setup +2.78 ps
at SS, hold +13.0, +9.8 and +2.5 ps in func and +13.0, +9.7 and +1.3 ps in
shift at SS, TT and FF. Its AXI4-Lite ports meet setup and hold against
``cfg_clk_out``, which reaches its pin 528.5 ps after ``core_clk`` at SS and
369.9 ps at FF. IR drop is 1.01% on VDD and 1.17% on VSS, power 425.6 mW on
the workload at TT, mutants 29 of 30 and 19 of 20, coverage 99.9% of lines
and 99.5% of branches, and levels reads the partition's run as PASS. The
failing registers are the gated egress output registers of channel 0, whose
clock gates hang behind two leaf buffers; the timing ECO judges port
registers on their SS arrival alone and cannot move a register that hangs on
a clock gate. A trial that moved the gates up the tree overloaded the leaf
above them and was not kept (record above). The item stands in
``signoff/pending``.

The project's own scripts ran on the same layouts (run ``scripts_s10a``).
Flat timing across both levels passes (func setup +2.19 and +129.08 ps, hold
+11.92 and +5.87 ps; shift setup +274.96 and +418.09 ps, hold +15.39 and
+3.71 ps at SS and FF), as do the clock script (core_clk insertion 643.5 ps,
skew 110.4 ps; cfg_clk 605.6 ps; rx_clk 226.6 ps with 2.4 ps of skew), the
lane script, the SLVT share (20.2% of the top, 12.2% of the cluster) and
utilization (68.3% and 63.0%). The equivalence of the top's final netlist to
the RTL passes (the partition's netlist is that of release 1.3, whose
equivalence passed), the hand-off views of both levels are built and read
back with PASS, xprop passes, and the scan check fails on the chains'
balance alone (3,998 to 4,874 flops). No ``make signoff`` from a clean
checkout and no ``signoff run --release`` were made for this release.

Release 1.3
-----------

Release 1.3 of the ingress cluster is the design at commit c035a23. It
repairs four faults of release 1.2 in the RTL and two in the constraints, and
lays out both levels again:

* ``PORT_LID``: the core copy of the LID write pulse stays in reset until the
  settings reset has cleared the cfg_clk side (``e11c4f2``), so a write in
  flight at ``rst_n``, or the power-up state, no longer lands in the LID table.
* Deskew FIFO: a fourth crossing entry and an overflow threshold one higher
  (``1dd37c0``), so that lane clocks 100 ppm fast against a core_clk 100 ppm
  slow no longer realign a port at the largest tolerated skew.
* LVer: a packet whose LVer is not 0 drops as a header drop (``bda2a4b``).
* Skid buffers: their handshake checks are armed after four low reset edges
  (``a14aee5``, simulation only).
* AXI4-Lite: the ``axi_*`` budgets count from ``cfg_clk_out`` at its pin, and
  ``cfg_clk_out`` is driven from the cfg_clk tree at about the mean arrival of
  the slave's registers (``d2b856b``).
* Deskew crossing bound: the FIFO entries are bounded to one core period, with
  the reason that the reader really gives (``aa230b5``).

Layout closure took three more changes: the settings reset enters cfg_clk
through a register of its own before it reaches the slave and its
configuration registers (``d75289a``, ``46b18e3``; the AXI readies rise at E12
after ``rst_n``), the partition keeps its outline of RTL freeze (``761ea44``),
and the top's repair and ECO aim past their estimates (``0302948``,
``32080c2``, ``6ef5f99``, ``c035a23``). The bench checks each repair in its
twelve runs, and each new check fails on the RTL of release 1.2
(``776f78e``, ``6fce5aa``). CI runs coverage, and its flow check holds each
listed miss to its figure (``1b684af``). The records are
``runs/port_outline_freeze.rst`` and ``runs/top_route_axi_reset_repair.rst``.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``ingress_port``
     - ``port_s9b``, ``signoff run -j 8 --record`` in the checkout
     - SIGNOFF PASS, 27 checks passed (frozen, macros, antenna, rebuilt,
       levels, faults and record not applicable); setup +23.7 ps at SS, hold
       +12.0 ps at FF, IR drop 0.55%, coverage and mutants 100%, 47,092
       placed cells, 19.8 mW
   * - ``ingress_cluster``
     - ``top_s9i``, ``signoff run -j 10 --record`` in the checkout
     - 23 checks passed and none failed when this note was written (lock, size, design, structure, bench, placement, coverage, crossings, grid, equiv, parasitics, electrical, slack, corners, gatesim, rtl, lvs, mutants, macros, power, ir, routing, drc); clocks, sdc, constrained, exceptions, levels, goals and record were still running, their timing audits at SS in both modes over 70 minutes in

The top's slack check passes in both modes at SS, TT and FF: setup +3.1 ps at
SS, hold +4.4, +2.1 and +3.4 ps in func and +4.5, +2.1 and +2.9 ps in shift at
SS, TT and FF. Its AXI4-Lite ports meet setup and hold against
``cfg_clk_out``, which reaches its pin 523.8 ps after ``core_clk`` at SS and
366.5 ps at FF. IR drop is 1.06% on VDD and 1.25% on VSS.

The project's own scripts ran on the same layouts (run ``scripts_s9i``).
Flat timing across both levels passes (func setup +4.79 and +135.18 ps, hold
+10.63 and +9.76 ps; shift setup +275.92 and +416.70 ps, hold +8.31 and
+6.87 ps at SS and FF), as do the SLVT share (19.6% of the top, 12.0% of the
cluster) and utilization (68.3% and 63.0%). The clock script fails on the
core_clk skew across both levels, 120.6 ps against 120 ps (insertion
641.4 ps, cfg_clk 604.3 ps, rx_clk 226.6 ps with 2.4 ps of skew), and the
lane script on lane 0 of ports 3 to 7 (46.6 to 47.3 ps against 40 ps). The
equivalence of both levels' final netlists to the RTL passes, the hand-off
views of both levels are built and read back with PASS, and the scan check
fails on the chains' balance alone (3,998 to 4,874 flops). No
``make signoff`` from a clean checkout and no ``signoff run --release`` were
made for this release.

Release 1.2
-----------

Release 1.2 of the ingress cluster is the design at commit ``4fd7cdb``. Its
layouts are those of release 1.1 (``d24fc7e``), which it rebuilds byte for
byte. Since 1.1 it changes the RTL's simulation checks, which now arm once
the reset has been low at four edges in a row (``dae64cb``, design review row
F16; no netlist changes), times the flow's own integration check of a routed
layout on its extraction (``3a7edd9``), and writes the partition's views for
shift mode beside the functional ones for the top's check (``4fd7cdb``; the
functional views come out equal byte for byte).

``make signoff BUILD_CACHE=/nonexistent SIGNOFF_ARGS="-j 10 --record"`` was
run on a clean checkout of ``4fd7cdb`` with an empty ``build/`` (run
``clean_4fd7cdb``, 2 h 31 min). It built both levels to GDS and ran the
simulation checks, the equivalence of both levels, the whole sign-off of
each level, the project's own scripts and the hand-off views. Both levels
end in SIGNOFF PASS, and it ended ``signoff: FAIL sim-checks`` for the scan
check alone, which fails on the chains' balance (row
``scan_chain_balance``).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``ingress_port``
     - ``clean_4fd7cdb``, ``build/signoff/ingress_port``
     - SIGNOFF PASS, 26 checks passed (lock, frozen, macros, antenna,
       rebuilt, levels, faults and record not applicable; lock reads the
       specification's files beside the checkout, which a clean checkout
       elsewhere does not have)
   * - ``ingress_cluster``
     - ``clean_4fd7cdb``, ``build/signoff/ingress_cluster``
     - SIGNOFF PASS, 28 checks passed (lock, frozen, antenna, rebuilt,
       faults and record not applicable)

The figures equal those of release 1.1 below: the top's setup +4.6 ps at
SS, hold +1.1 ps in func and +0.9 ps in shift at FF, static drop 1.27%,
mutants 96.7% and 95.0%, 161,286 placed cells, 430.1 mW; the partition's
setup +35.0 ps and hold +11.3 ps. In the checkout, with the specification's
files beside it, the top's whole sign-off passes with the lock check too
(29 checks, run ``top_dae64cb``), and so does the partition's (27 checks,
run ``port_dae64cb``).

The project's own scripts ran in the same run and all pass, with the
figures of release 1.1: flat timing across both levels (func setup +1.41
and +128.35 ps, hold +26.59 and +3.33 ps; shift setup +275.04 and
+419.82 ps, hold +26.27 and +3.69 ps at SS and FF), core_clk insertion
646.5 ps and skew 111.0 ps and cfg_clk insertion 693.9 ps at SS, the
per-lane capture budget (``runs/lane_budget.rpt``), the SLVT share (21.0%
of the top, 12.4% of the cluster) and utilization (62.9%). The equivalence
of both levels' final netlists to the RTL passes, and the hand-off views of
both levels were built and read back with PASS.

Release 1.1
-----------

Release 1.1 of the ingress cluster is the design at commit ``d24fc7e``: the
RTL, constraints and flow that build both final layouts. It differs from
release 1.0 (``f49de34``) in the top's timing ECO alone. The ECO now puts the
two test clock muxes and the cfg_clk divider on SLVT and the egress capture
branches on RVT, each in its footprint, keeps the clocks that it delays at
or below a ceiling, and sizes its shift hold pads by their measured delay.
Later commits up to the one that brings in this note add records and
documents, and three changes to how make builds (stage hashes that do not
depend on the checkout's place, every step of the top waiting for the
partition's views, synthesis in a make of its own), which change no layout.

``make signoff BUILD_CACHE=/nonexistent SIGNOFF_ARGS="-j 10 --record"`` was
run on a clean checkout of ``d24fc7e`` with an empty ``build/`` (run
``clean_d24fc7e``). It built both levels to GDS, ran the simulation checks
and the equivalence of both levels, the whole sign-off of each level, the
project's own scripts and the hand-off views. It ended with
``signoff: FAIL`` for the top's sign-off and the simulation checks, each
for the reason below, and every other step passed (record "Top, whole
sign-off with the clock path thresholds").

Sign-off runs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Run
     - Verdict
   * - ``ingress_port``
     - built from ``d24fc7e``, with the figures of the layout of ``c07b33a``
     - ``clean_d24fc7e``, ``build/signoff/ingress_port``
     - SIGNOFF PASS, 26 checks passed (lock, frozen, macros, antenna,
       rebuilt, levels, faults and record not applicable)
   * - ``ingress_cluster``
     - built from ``d24fc7e``, finished by its timing ECO (run ``top_s7e``)
     - ``clean_d24fc7e``, ``build/signoff/ingress_cluster``
     - SIGNOFF FAIL, 27 checks passed, gatesim failed (lock, frozen,
       antenna, rebuilt, faults and record not applicable)

The top's slack check passes with setup +4.6 ps at SS and hold +1.1 ps in
func and +0.9 ps in shift at FF, and DRC, LVS, IR drop (1.22% and 1.27%),
mutants (96.7% and 95.0%), coverage and equivalence pass. Its gate-level
simulation passes every test on the synthesized netlist and fails every test
on the final netlist from the second random start (see the open items).

The project's own checks ran on the same layouts in the same run
(``make signoff-scripts``), and all pass: flat timing across both levels in
func and shift at SS and FF, core_clk insertion 646.5 ps and skew 111.0 ps
and cfg_clk insertion 693.9 ps at SS, the per-lane capture budget (worst
32.6 ps), the SLVT share (21.0% of the top, 12.4% of the cluster) and
utilization (62.9%). The scan check shifts a pattern through all 32 chains
and fails on their balance. The hand-off views of both levels were built and
read back with PASS.

After release 1.1
~~~~~~~~~~~~~~~~~

The top's gate-level simulation of the final netlist failed in run
``clean_d24fc7e`` from the second random start: every test stopped at
2.0 ns, during the first reset, on the assertion ``result_expected`` in
port 2's queue. The partition's core reset passes plain registers after the
top's synchronizer, whose random start values can give a port a low edge
and then a high one before the reset arrives, and the checks armed on the
first low edge. Commit ``dae64cb`` arms them once the reset has been low at
four edges in a row (design review row F16). The change is in simulation
code only, so the netlists and layouts stay those of ``d24fc7e``. With it,
``signoff run --only bench,coverage,mutants,gatesim`` passes on the top
(run ``arm_top``: every gate-level run on both netlists, mutants 96.7% and
95.0%) and on the partition (run ``arm_port``: every gate-level run on both netlists, mutants 30 of 30 and 20 of 20 caught). The partition's whole sign-off on ``dae64cb`` ends in SIGNOFF PASS with 27 checks (run ``port_dae64cb``), and the top's in SIGNOFF PASS with 29
checks, gate-level simulation and lock among them, with the figures of
``clean_d24fc7e`` (run ``top_dae64cb``, ``signoff run --record -j 10`` at
``7818d84``).

Two later commits change only the flow's own integration check and the
partition's view step: ``3a7edd9`` times a routed layout on its extraction,
and ``4fd7cdb`` writes the partition's views for shift mode as well, on
which the top's check times shift mode. The functional views come out equal
byte for byte, so no layout changes (record "Integration checks on the
extraction, and partition views for shift mode").

Open items
----------

Each item stands in ``signoff/pending`` with its figure, or in the design
review.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Scan chain balance
     - 3,998 to 4,874 flops in the top's 32 chains, since the top's own flops
       join the chain of the nearest partition; three stitches in equal
       bands broke timing
     - ``make ingress_cluster.scan`` on the layouts of ``67ca0ab`` (run
       ``scripts_s11b``); record "Top, clock path thresholds and chains of
       equal length"
   * - Flow check setup and shift hold of the top
     - func setup -0.8 ps at the output port ``eg4_rdata[138]`` on the
       flow's own extraction, met in sign-off; shift hold +0.1 ps
     - ``make ci-checks`` on the layouts of ``67ca0ab`` (run
       ``check_s11_top``)
   * - Unconstrained endpoints of the flow check
     - 12 in func and 5 in shift, each named in its row (``cfg_clk_out``, the
       AXI address bits 1:0 and the cfg_clk scan inputs behind the top's
       lockup latches)
     - ``make ci-checks`` on the layouts of ``67ca0ab`` (run ``check_s11_top``)
   * - Global-route overflow of the top
     - 214 tracks on 207 gcell edges, cleared by detailed routing with no
       marker
     - route stage of ``67ca0ab`` (run ``top_s11a``)
   * - Port skew margin at FF
     - 31.1 ps against 32 ps at ``u_channel0.eg_rdata[83]``; the timing ECO
       reaches it through a scale fitted to one layout's sign-off arrivals
     - sign-off of the layouts of ``67ca0ab`` (run ``top_s12a``)
   * - Capture branches on RVT under an SLVT tree
     - the egress capture registers keep the thinnest margins of the top
     - design review row V4
   * - Mutant M1
     - the event counters' carry into byte 2 needs 65,536 drops
     - design review row M1

The bench has these known gaps. ``skew_ppm`` tests idle lanes with fast lane
clocks against a slow core_clk only, and at the mended FIFO a skew of
``DESKEW_DEPTH + 1`` words realigns at 200 ppm, as the specification allows.
``lid_reset`` writes one data pattern one and two core cycles before
``rst_n``. The random start uses one simulator seed, so it finds a power-up
fault only where that seed sets it up, and ``lid_reset`` is the run that
always catches the LID fault. ``lver`` does not combine LVer with a PktLen out
of range, a cut packet or VL 8 to 15, and whether a dropped packet issued a
lookup is not seen at the pins. The least marker spacing
(``2 x DESKEW_DEPTH + 3``) was measured at 0 ppm only, in trials that are not
bench runs. Two statements were settled by reading the RTL and not by a run:
a one-word slip of one lane can count two realignments, and a lookup that
shares another's result may return it 7 cycles after its request, one less
than the interface page states. Outside the fixed set of packets sent while
``credit_init`` is 1, the bench holds ``COUNT`` no_buffer only to at least
its own tally and allows more once a reset has lost a packet. That set does
not meet four outstanding lookups (no_buffer ranked ahead of no_room), and
does not check events 0 and 7. ``stat_event`` is not seen at the top's pins,
so no run watches its pulses directly. All eight ports draw from one random
source, so the random traffic that a run offers depends on the simulator and
its process order.
