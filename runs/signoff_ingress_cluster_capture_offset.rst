Top, whole sign-off with the egress capture registers clocked ahead
===================================================================

``signoff run signoff/ingress_cluster.toml -j 8 --record`` ran on the top
routed at ``1798738`` (run ``top_s5k``) with the partition routed at
``c07b33a``, from 23:57 to 01:50, and ended::

   SIGNOFF FAIL ingress_cluster (not signed off): 26 passed; failed: levels; open: slack, clocks

It is the first whole run of the top that finished every check. DRC, LVS,
routing, IR drop, mutants, coverage, equivalence, gate-level simulation and
the constraint checks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``569b8a8`` (``top_s4g``)
     - ``1798738`` (``top_s5k``)
   * - setup at SS
     - -38.2 ps, 137 endpoints
     - -33.6 ps, 37 endpoints
   * - hold at FF, func
     - -1.7 ps, 5 endpoints
     - +6.0 ps
   * - hold in shift
     - -9.6 ps at TT, -18.5 ps at FF, 41 endpoints
     - +11.5 ps at TT, +2.1 ps at FF
   * - IR drop, VDD and VSS
     - 1.30% and 1.12%
     - 1.22% and 1.27%
   * - placed cells
     - 165,864
     - 161,524
   * - hold buffers
     - 32,449
     - 29,012
   * - mutants, all and control
     - passed in CI
     - 96.7% and 95.0%
   * - lines and branches
     - passed
     - 99.9% and 99.5%

The items that do not pass::

   fail setup/func/SS: -0.03356 ns, u_port2/eg_desc_port[4] to u_channel2.u_desc_skid.out_data[4]$_DFF_P_/D; 37 of 50498 endpoints miss
   fail port_skew/func/SS/core_clk: 0.033494 ns (at most 0.032), u_channel2.eg_rdata_link[0]$_DFF_P_/CLK at 0.6342, mean 0.6007; 1 of 2352 port registers over
   fail slew/func/TT: 105.56 ps (at most 60), u_cfg_divider.phase$_SDFF_PP0_/CLK; 1 of 19628 pins over
   fail slew/shift/TT: 105.56 ps (at most 60), u_cfg_divider.phase$_SDFF_PP0_/CLK; 1 of 19628 pins over
   fail ingress_port: no run of its own has judged this GDS

The setup misses are partition outputs that cross the band (record "Top,
egress capture registers clocked ahead, and hold repair in shift"). One
egress output register is clocked 1.5 ps beyond the port skew limit, since
the port balance cells only delay early registers and this one is late. The
cfg_clk divider's clock pin hangs on the trunk through a long wire to where
the placer put the cfg_clk mux; holding the mux beside its trunk stage
(``top_s5d``) mends that, but changed the placement and with it the tree.
The partition's GDS was written again by a rebuild after its own sign-off,
with the same DEF and netlist, so the levels check found no run of the
partition on this GDS. The partition's whole sign-off was run again on it
(``signoff run signoff/ingress_port.toml -j 12 --record``, output
``build/signoff/port_s5``, 01:51 to 02:38)::

   SIGNOFF PASS ingress_port: 27 passed

with setup +35.0 ps, hold +11.3 ps, IR drop 0.47% and every mutant caught, as
before. The top's levels check, run again alone afterwards (``--only
levels``), passes for the partition.

Not run: ``signoff run --release``, which fails on any open item.
