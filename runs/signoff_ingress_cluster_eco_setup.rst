Top, whole sign-off after the setup recovery
============================================

``signoff run signoff/ingress_cluster.toml --record -j 10`` ran on the top
routed at ``1798738`` and finished by the timing ECO of ``f49de34`` (run
``top_s6b``, record "Top, setup recovery in the timing ECO"), with the
partition routed at ``c07b33a``, from 05:49 to 07:33, and ended::

   SIGNOFF PASS ingress_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passes for the partition on this GDS, which the
partition's own whole run judged (``build/signoff/port_s5``, SIGNOFF PASS,
record "Partition, whole sign-off with one shift clock entry"). The run
wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``1798738`` (``top_s5k``)
     - ``f49de34`` (``top_s6b``)
   * - setup at SS, func
     - -33.6 ps, 37 endpoints
     - +5.0 ps (``u_lookup.head_older[43]`` to
       ``u_lookup.g_queue[7].u_queue.filled[0]``)
   * - hold, func, SS / TT / FF
     - met, +6.0 ps at FF
     - +33.3 / +19.0 / +5.5 ps
   * - hold, shift, SS / TT / FF
     - met, +11.5 ps at TT and +2.1 ps at FF
     - +24.8 / +10.8 / +3.0 ps
   * - port skew, core_clk, at SS
     - 33.5 ps on ``u_channel2.eg_rdata_link[0]`` (limit 32)
     - 28.4 ps on ``u_channel3.eg_rdata[167]``
   * - clock-pin slew at TT
     - 105.6 ps on ``u_cfg_divider.phase`` (limit 60)
     - 49.5 ps on ``g_sl2vl[7].u_sl2vl_pipe.stage[159]``
   * - IR drop, VDD and VSS
     - 1.22% and 1.27%
     - 1.22% and 1.27%
   * - placed cells, cell area
     - 161,524, 21,010 um2
     - 161,449, 21,001 um2
   * - mutants, all and control
     - 96.7% and 95.0%
     - 96.7% and 95.0%
   * - lines and branches
     - 99.9% and 99.5%
     - 99.9% and 99.5%
   * - power on the workload, TT
     - 268.6 mW
     - 430.2 mW, of which 347.4 mW in macros

The power check now counts each partition at the 20.19 mW of its own run
(a note of the check says so); eight of them make 161.5 mW, the difference
between the two figures. Equivalence proves all 19,619 registers' next
states and 2,394 outputs equal to the synthesized netlist after the ECO's
buffer removals, swaps and clock buffers, and gate-level simulation passes
all twelve tests. DRC (258 rules) and LVS pass, and routing has no open,
short or rule violation.

Not run: ``signoff run --release`` on either level, since the project's
own scripts leave items open (flat timing, core_clk and cfg_clk insertion
and skew, chain balance; see ``signoff/pending``).

After this run, a dry run of CI in a clone (``.ci/run`` with an empty HOME,
on ``77ad564``, which passed) rebuilt the partition from the same files at
07:49, since its stage hashes no longer matched, and wrote its GDS again.
The partition's whole sign-off was run on that GDS (``signoff run
signoff/ingress_port.toml --record -j 10``, output ``build/signoff/port_s6``,
08:03 to 08:43)::

   SIGNOFF PASS ingress_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the same figures as before (setup +35.0 ps, hold +11.3 ps, IR drop
0.47%, mutants 100% and 100%; ``runs/signoff.csv`` unchanged), and the top's
levels check, run again alone (``--only levels``, output
``build/signoff/top_s6_levels``), passes on it. Why the partition's hashes
changed was not found: its synthesis inputs are the same files as when they
were last written.
