Own scripts, flat timing against the top's reference registers
==============================================================

``make signoff-flat`` on the layouts of ``f49de34`` (top) and ``c07b33a``
(partition) first gave func setup -23.36 ps at SS (total -1,160 ps), worst
on the egress capture registers, which the top's whole sign-off of the same
layout passes (record "Top, whole sign-off after the setup recovery").

Cause
-----

A flat session of the script, with a report added and not committed, printed
the reference that the top's constraints got and the worst path::

   mean core_clk: -clock core_clk -reference_pin ... (u_lookup.read_lid[66]$_DFF_P_/CLK)
   eg0_rd_free to u_channel0.u_read_pin_skid.capture_data[0]$_DFF_P_/D
     reference clock at u_lookup.read_lid[66]/CLK  669.82
     input external delay                           320.00
     slack                                          -23.36

The top's constraints count each port budget from the register nearest the
mean clock arrival (the sign-off helper's ``at_mean_arrival``). Over the flat
netlist that mean takes in the partition registers, 94,432 of the 113,318
core_clk sinks at 638 to 663 ps, so it picked a register clocked at
669.8 ps. The top's own session, which the block's budgets and its hand-off
SDC are written against, picked ``u_lookup.receive_prefix[437]`` (in the
hand-off SDC of the same layout), clocked at 634.5 ps in the flat session:
35.3 ps earlier.

Change
------

``scripts/signoff/flat_reference.tcl`` reads the top alone on the
partition's timing view of the corner, as sign-off does, and writes the
register that each clock's budgets count from; ``flat_timing.tcl`` then
gives the top's constraints those registers. Each mode and corner gets its
own reference session. It picked ``u_stash.entry_prefix[703]`` for core_clk
at SS (635.9 ps in the flat session, within 1.4 ps of the hand-off SDC's
register) and ``u_insert.victim_way[1]`` at FF.

The reference session was run once with the partition's view missing
(``SIGNOFF_PARTITION_LIB_SS=/nonexistent/...``) and failed as it should::

   reference: FAIL FLAT_PARTITION_LIB names a missing file /nonexistent/ingress_port_slow.lib
   FAIL func_SS: reference session failed (exit 1), see .../reference_func_SS.log
   flat_timing: FAIL

Result
------

``make signoff-scripts`` on the same layouts (output
``build/signoff_scripts``), the partition rebuilt from the same files at
07:49 by a CI dry run:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS before / after
     - Hold WNS before / after
   * - func, SS
     - -23.36 / +1.81 ps
     - +27.12 / +27.12 ps
   * - func, FF
     - +102.54 / +129.18 ps
     - +7.50 / +6.40 ps
   * - shift, SS
     - +275.04 / +275.04 ps
     - +34.25 / +34.03 ps
   * - shift, FF
     - +419.74 / +419.74 ps
     - +7.50 / +7.50 ps
