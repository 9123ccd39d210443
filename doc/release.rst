Release 1.2
===========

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
     - 3,931 to 4,810 flops in the top's 32 chains; three stitches in equal
       bands broke timing
     - ``make ingress_cluster.scan``; record "Top, clock path thresholds and
       chains of equal length"
   * - Flow estimates
     - setup -12.5 ps at SS after the ECO on the extraction (-43.6 ps on the
       global-route estimate before ``3a7edd9``; sign-off passes with
       +4.6 ps); 16 unconstrained endpoints in func and 5 in shift (2,101
       before ``4fd7cdb``)
     - ``make ci-checks`` at ``4fd7cdb`` on the layouts of ``d24fc7e`` (run
       ``check_s8_top``)
   * - Global-route overflow of the top
     - 188 tracks on 185 gcell edges, cleared by detailed routing with no
       marker; all but 2 horizontal, 141 in the route SRAM band between x 300 and
       550 um, 109 within 3 um of a route SRAM's pin edge
     - route stage of ``d24fc7e``
   * - Capture branches on RVT under an SLVT tree
     - hold +1.1 ps at FF at the egress capture registers
     - design review row V4
   * - Mutant M1
     - the event counters' carry into byte 2 needs 65,536 drops
     - design review row M1

``signoff run --release -j 10`` on the top in the checkout at ``d12fbcb``
(run ``release_top``, the layouts of this release) ends in SIGNOFF PASS with
30 checks: every check of the whole sign-off and the record check, which
compares 17 figures with ``runs/signoff.csv``. On the partition at
``fa394d6`` (run ``release_port``) it ends in SIGNOFF PASS with 28 checks, the
record check among them. The rows above are the project's own and hold no
sign-off check open.

The records in ``runs/`` give the causes and the next steps, and the design
review (rows C1 to C8, E1 to E4, V1 to V8, F14, F15, M1 to M3) the findings
behind them.
