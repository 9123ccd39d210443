Top, whole sign-off on the registered egress pins
=================================================

``signoff run signoff/ingress_cluster.toml -j 8 --record`` was started on the
top routed at ``569b8a8`` (run ``top_s4g``) with the partition routed at
``c07b33a``. The run stopped without a verdict after 1,162 s of its checks,
when its processes ended with the session's tools, and wrote no report or
figures. The checks that had finished by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, placement, coverage, crossings,
       equiv, grid, parasitics, electrical, corners, gatesim, macros, power
     - PASS
   * - slack
     - OPEN, 38 of 42 items passed

The slack items that fail, each listed in ``signoff/pending``::

   fail setup/func/SS: -0.038194 ns, u_port6/lookup_req_prefix[1] to u_lookup.receive_prefix[385]; 137 of 50498 endpoints miss
   fail hold/func/FF: -0.00173 ns, eg5_rd_valid to u_channel5.u_read_pin_skid.capture_valid; 5 of 50458 endpoints miss
   fail hold/shift/TT: -0.009603 ns, u_config.lid_index[4] to u_config.lid_write_index[4]; 6 of 48413 endpoints miss
   fail hold/shift/FF: -0.01847 ns, u_config.lid_index[4] to u_config.lid_write_index[4]; 41 of 48413 endpoints miss

Against the layout of ``536ac90`` (run ``top_s3c``, slack group alone) and
of ``6ad086d`` (run ``top_t7``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``6ad086d``
     - ``536ac90``
     - ``569b8a8``
   * - setup at SS
     - -143.0 ps, 1,151 endpoints
     - -41.4 ps, 112 endpoints
     - -38.2 ps, 137 endpoints
   * - hold at FF, func
     - -2.0 ps
     - -58.6 ps, 741 endpoints
     - -1.7 ps, 5 endpoints
   * - hold in shift
     - -15.8 ps at SS
     - -67.1 ps at SS, 670 endpoints
     - met at SS; -18.5 ps at FF, 41 endpoints
   * - recovery on ``cfg_rst_n``
     - met
     - -24.6 ps
     - met
   * - hold buffers
     - 29,510
     - 14,681
     - 32,449

The coverage check left three branches uncovered (``pin_input_buffer`` line
80 and two in ``route_insert``) and passed. The power check's instance table
sums to 222.3 mW for the top's own cells, and each partition counts with the
20.19 mW of its own run. The first rail of the IR drop analysis had finished:
1.30% on VDD, against 1.75%.

The checks that had not finished (clocks, DRC, LVS, routing, IR drop on both
rails, mutants, rtl, sdc, constrained, exceptions, levels, goals) were started
again alone on the same layout (``--only``, output ``top_s4g_rest``); the
last section gives what finished before the session's landing. The top's
mutants passed in the CI run of ``b9c09c9`` on the same RTL and bench
(``signoff run --only lock,design,bench,mutants``).

Checks run again alone
----------------------

``signoff run signoff/ingress_cluster.toml -j 12 --only
routing,lvs,ir,sdc,constrained,exceptions,levels,goals`` on the same layout
(output ``top_s4g_rest``), as far as it had come when the session landed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - PASS: 1.30% on VDD, 1.12% on VSS, against 1.75%
   * - routing
     - PASS, 6 of 6 items
   * - lvs, sdc, constrained, exceptions, levels, goals
     - not finished at landing

The clocks, DRC, rtl and mutants checks were not run again.
