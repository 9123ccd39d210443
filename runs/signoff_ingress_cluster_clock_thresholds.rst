Top, whole sign-off with the clock path thresholds
==================================================

``make signoff BUILD_CACHE=/nonexistent SIGNOFF_ARGS="-j 10 --record"`` ran on
a clean checkout of ``d24fc7e`` with an empty ``build/`` (run
``clean_d24fc7e``, 11:12 to 14:25). It built both levels to GDS (the top's
timing ECO ended at -2.4 ps on one endpoint, as in run ``top_s7e``), then ran
the simulation checks, the equivalence of both levels, the whole sign-off of
each level, the project's own scripts and the hand-off views.

The partition ends in SIGNOFF PASS with 26 checks, with the figures of its
earlier runs (setup +35.0 ps, hold +11.3 ps, IR 0.47%, 20.19 mW). The top
ends::

   SIGNOFF FAIL ingress_cluster (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passes, among them slack, clocks, electrical, DRC (258
rules), LVS, IR, power, mutants, coverage, equivalence and levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``f49de34`` (``top_s6b``)
     - ``d24fc7e`` (``clean_d24fc7e``)
   * - setup at SS, func
     - +5.0 ps
     - +4.6 ps (``u_lookup.head_older[43]`` to
       ``u_lookup.g_queue[7].u_queue.filled[0]``)
   * - hold, func, SS / TT / FF
     - +33.3 / +19.0 / +5.5 ps
     - +27.4 / +13.0 / +1.1 ps (``eg3_rd_cell[3]`` to
       ``u_channel3.u_read_pin_skid.capture_data[7]`` at FF)
   * - hold, shift, SS / TT / FF
     - +24.8 / +10.8 / +3.0 ps
     - +20.1 / +10.0 / +0.9 ps (``axi_arvalid`` to
       ``u_config.ar_held`` at FF)
   * - port skew, core_clk, at SS
     - 28.4 ps
     - 28.4 ps on ``u_channel3.eg_rdata[167]``
   * - clock-pin slew at TT
     - 49.5 ps
     - 49.5 ps
   * - IR drop, VDD and VSS
     - 1.22% and 1.27%
     - 1.22% and 1.27%
   * - placed cells, cell area
     - 161,449, 21,001 um2
     - 161,286, 20,992 um2
   * - mutants, all and control
     - 96.7% and 95.0%
     - 96.7% and 95.0%
   * - lines and branches
     - 99.9% and 99.5%
     - 99.9% and 99.5%
   * - power on the workload, TT
     - 430.2 mW
     - 430.1 mW, of which 347.4 mW in macros
   * - gate-level simulation
     - all twelve tests pass on both netlists
     - all pass on the synthesized netlist; on the final netlist every test
       fails from the second random start

Gate-level simulation
---------------------

Every test fails on the final netlist from the second of the three random
starts, at 2.0 ns, while the bench still holds every reset::

   final/test=workload | fail | fails from seed2: %Error: packet_queue.sv:150: Assertion failed in ingress_cluster_tb.dut.u_u_port2.u_queue.result_expected

The assertion is in the partition's RTL, which the check takes as the
partition's model, and it fires in port 2 alone. The cause read from the RTL
and the log, not yet shown by a trace: the partition's core reset reaches
``u_queue`` through plain registers without a reset (the top's
``port_middle_n`` and ``port_reset_n``, then the partition's
``core_reset_n``), after the top's two-stage synchronizer. From a random
start their values can give one port a low cycle and then a high one before
the asserted reset arrives. The queue's checks arm on the first low
``rst_n`` and are enabled while ``rst_n`` is high, so they judge the queue's
random state. The other starts, and every start on the synthesized netlist,
give no such pattern. Equivalence proves all 19,619 registers and 2,394
outputs of the final netlist equal to the synthesized one, so the final
netlist computes the same function, and the random start values are drawn
for another netlist.

The nine RTL modules whose checks arm this way (``packet_queue``,
``packet_input``, ``packet_output``, ``buffer_manager``, ``delay_fifo``,
``deskew_lane``, ``lane_aligner``, ``pin_input_buffer`` and
``pin_output_buffer``) need a rule that a start-up pulse cannot satisfy, or
the reset path needs to assert asynchronously through to the partitions. The
change touches the RTL and then needs the bench, mutants and gate-level
simulation of both levels again; it was not made in this run.

Other steps of ``make signoff``
-------------------------------

* The scan check of the top fails on the chains' balance (3,931 to 4,810
  flops); every chain shifts a pattern through. ``sim-checks`` stopped there,
  so the top's four-state check ran alone afterwards on the same netlist
  (``make sim-checks`` with ``b85951e``): PASS, 50 control outputs known for
  600 cycles after reset, on the netlist and on the RTL.
* Equivalence of both levels: PASS.
* Own scripts: flat timing, clocks (core_clk 646.5 ps and 111.0 ps of skew,
  cfg_clk 693.9 ps at SS), lanes (worst lane and port 32.6 ps), SLVT
  (21.0% top, 12.4% cluster) and utilization (62.9%) pass.
* Hand-off views of both levels: built and read back with PASS. The top's
  netlist has 161,326 instances, 19,611 scan flops and 8 partitions; its
  GDS holds the 8 partitions, the 32 empty SRAM cells and 594,630
  standard-cell instances of 335 masters; each of its six Liberty views has
  4,858 pins, and each SPEF leaves no loaded driver unannotated.

The make target ended with the two failures named::

   signoff: FAIL sim-checks ingress_cluster

The ``--record`` option wrote the top's figures of this run, whose gatesim
check failed, to ``runs/signoff.csv``.

Fix of the checks' arming
-------------------------

Commit ``dae64cb`` arms the checks of the seven modules whose ``rst_n``
comes from the core reset (``packet_queue``, ``packet_input``,
``packet_output``, ``buffer_manager``, ``delay_fifo``, ``pin_input_buffer``
and ``pin_output_buffer``) once the reset has been low at four edges in a
row. From a random start, the values ahead of the reset give a module at
most four edges, and the shortest reset (4 core_clk cycles at the pin) is
low at the partitions for six, after the synchronizer's two stages. The rx
checks (``lane_aligner``) and the deskew checks, which arm on a flush, stay
as they were. The change is in simulation code only: a rebuild of both
levels from ``dae64cb`` gave synthesized and final netlists equal to those
of ``d24fc7e``, byte for byte, and the partition's DEF equal apart from its
date.

``signoff run --only bench,coverage,mutants,gatesim`` on the netlists of
``d24fc7e`` with the RTL of ``dae64cb``:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - ``arm_top`` (``build/signoff/arm_top``)
     - ``ingress_cluster``
     - bench 24 of 24, coverage 99.9% and 99.5%, mutants 96.7% and 95.0%,
       gate-level 24 of 24 runs (both netlists, every start); the one
       failing item was the pending row for gatesim, which nothing failed
       under any more, and the row is removed
   * - ``arm_port`` (``build/signoff/arm_port``)
     - ``ingress_port``
     - bench 16 of 16, coverage passes, mutants 30 of 30 and 20 of 20 caught, gate-level 24 of 24 runs (both netlists, every start)

The partition's whole sign-off on ``dae64cb`` (``signoff run --record -j 12``, run ``port_dae64cb``) ends in SIGNOFF PASS with 27 checks, lock among them.

Whole sign-off of the top with the new arming
---------------------------------------------

Run ``top_dae64cb``: ``signoff run --record -j 10`` on the top at
``7818d84`` (the RTL of ``dae64cb``, the layouts of ``d24fc7e``), 1 h 28 min.
Every check passes, the lock among them; the figures that ``--record``
wrote equal those of ``clean_d24fc7e`` in ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS ingress_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +4.6 ps at SS; hold in func +27.4, +13.0 and +1.1 ps and in shift
+20.1, +10.0 and +0.9 ps at SS, TT and FF; core_clk port skew 28.4 ps at SS
(limit 32 ps); clock-pin slew 49.5 ps at TT; static drop 1.27%; mutants
96.7% and 95.0%; 161,286 placed cells; 430.1 mW.

Release 1.2 from a clean checkout
---------------------------------

Run ``clean_4fd7cdb``: ``make signoff BUILD_CACHE=/nonexistent
SIGNOFF_ARGS="-j 10 --record"`` on a clean checkout of ``4fd7cdb`` with an
empty ``build/``, 2 h 31 min. The flows rebuilt both levels (12 min), and
every later step ran::

   sim-checks: FAIL ingress_cluster.scan
   equiv ingress_port: PASS
   equiv ingress_cluster: PASS
   SIGNOFF PASS ingress_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ingress_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: PASS
   clock_tree: PASS
   lane_budget: PASS
   slvt_share: PASS
   utilization: PASS
   signoff-scripts: PASS
   readback ingress_port: PASS
   readback ingress_cluster: PASS
   signoff: FAIL sim-checks

The scan check failed on the chains' balance alone (3,931 to 4,810 flops,
row ``scan_chain_balance``); every chain shifted a pattern through. The
lock check reads the specification's files beside the checkout, which the
clean checkout under ``/var/cache`` did not have, so it was not applicable
there. Every figure of both sign-offs and of the own scripts equals that of
``clean_d24fc7e``; ``runs/lane_budget.rpt`` is this run's, equal to the
earlier one but for its header.

Release bars
------------

Run ``release_top``: ``signoff run --release -j 10`` on the top in the
checkout at ``d12fbcb`` (the layouts of release 1.2), 1 h 23 min::

   PASS  lock         2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ingress_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run ``release_port``: ``signoff run --release -j 12`` on the partition at
``fa394d6``, 27 min::

   PASS  gatesim      24 of 24 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ingress_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

