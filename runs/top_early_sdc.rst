Top, early sign-off of the constraints
======================================

The top's constraints were run through ``signoff run --early``, first on the
synthesized netlist and then on the placed DEF, in both modes. Most runs used
a configuration in the build folder that pointed at the provisional partition
views, written before the project's own configuration of the top existed. It
also carries the port entries that the project's configuration still lacks.

The first run stopped at once: the timer in sign-off does not take a port for
``get_nets -of_objects``, which the search for the cfg_clk gate used::

   Error: constraints/ingress_cluster.sdc:39: unsupported object type Port.

That search now starts from the port's own net. The second run on the netlist
read the file and reported what it leaves unconstrained::

   fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
   fail input_delay/shift: 9 inputs have no set_input_delay: core_clk, rx_clk0, ...
   fail output_delay/shift: 1 outputs have no set_output_delay: cfg_clk_out
   fail driver/func: axi_araddr[10], ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail load/func: axi_arready, ... no [[timing.port]] gives load_ff (the SDC has 2)

Each mode now holds the clock ports that its muxes no longer pass at 0, and
shift mode forwards scan_clk on ``cfg_clk_out``. The port driver and load are
the ones that the top's configuration names (``BUFx4_ASAP7_75t_R``, 4 fF), and
the configuration gives budgets for the ports that the specification leaves
out: the scan ports in func and every port in shift.

.. list-table::
   :header-rows: 1

   * - Early run
     - lock
     - placement
     - exceptions
     - constrained
     - sdc
   * - netlist, first
     - pass
     - not applicable
     - error
     - error
     - error
   * - netlist, second
     - pass
     - not applicable
     - pass
     - 15 of 19
     - 19 of 29
   * - placed, final constraints
     - pass
     - pass
     - pass
     - 19 of 19
     - 27 of 29
   * - placed on the partition's own views
     - pass
     - pass
     - pass
     - 19 of 19
     - 27 of 29

The two items still failing are the partition derates::

   fail derate/func: u_port0, u_port1, u_port2 and 5 more: derated 5%, with a typical view only (at least 10% each way)

The provisional partition view was one Liberty file given for every corner,
and the check took it as typical only. It still does on the partition's own
slow and fast views, given here with the slow view standing in for the
typical one, which the partition flow does not write yet. Whether a real
typical view clears the item, or the partitions need the 10% derate of a
typical-only macro, is open. The run also notes that the
four multicycle paths on the scan ports need the project's proof that scan_en
holds the chains out of func, and that the resets are timed by their
``set_max_delay`` alone.

The project's own ``signoff/ingress_cluster.toml``, run on the same DEF, fails
``sdc`` on every port that its entries do not cover (the scan ports in func,
all ports in shift, the driver and the load), and cannot judge the paths
through the partition, whose views it names but which the partition flow has
not yet written::

   fail driver/func: axi_araddr[10], ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   note: there is no Liberty yet for ingress_port (build/flow/ingress_port/.../ingress_port_slow.lib)

Not checked: slack and clock figures, which only the whole run judges, and
paths into and out of the partition, whose provisional view has no arcs to
judge them by beyond setup and clock to output at its pins.
