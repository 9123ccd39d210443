Top, scan swap and stitch
=========================

The top's flops are now swapped for scan flops after the floorplan
(``flow/ingress_cluster/scan_swap.tcl``, which sources the common swap) and
stitched after global placement (``flow/ingress_cluster/scan_stitch.tcl``).
Chain c leaves ``u_port{c/4}`` at its ``scan_out[c%4]`` pin, runs through the
top's flops nearest that partition in x, cut into four upright bands, and ends
at ``scan_out[c]``. The reset synchronizers keep their asynchronous reset and
stay out of the chains, so no chain ends on a synchronizer stage::

   scan: 17239 flops swapped for scan flops, 0 kept plain
   scan: chain 28 from rebuffer39662/Y through 170 top flops

The first run started each band from the net on the ``scan_out`` port. That
net lay behind up to 23 buffers that synthesis had put on the way from the
partition pin to the southwest corner, so every chain went to the corner and
came back to its band, and the first stage missed setup by 2.7 ns at
placement::

   Startpoint: u_port7 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: credit7_valid$_SDFF_PP0_
   3322.8   data arrival time
   -2748.2   slack (VIOLATED)

The stitch now traces ``scan_out`` back to the partition pin, drops those
buffers and starts the band there. The same run also timed ``scan_en`` over
one core period from the corner to its 17,000 scan enables, and placement
repair stalled at -780 ps on them. The tester switches ``scan_en`` only
between shift and capture, and sign-off holds it constant in both modes, so
the flow now bounds it to half the scan period with ``set_max_delay 2500
-ignore_clock_latency`` and no hold check (the reason stands in the SDC).

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement)
     - Chains from the port net
     - Chains from the partition pin
   * - func WNS
     - -486.8 ps
     - -258.2 ps
   * - func TNS
     - -67,862.1 ps
     - -9,488.3 ps
   * - shift WNS
     - 558.1 ps
     - 559.1 ps
   * - worst hold, ideal clocks
     - 22.5 ps
     - 23.8 ps
   * - buffers dropped from the chains
     - 0
     - 6 to 23 a chain

The RTL changed between the two runs as well, so the difference is not the
stitch's alone. The worst path left at placement is the route SRAM to
``u_lookup.read_entry[35]`` (-258.2 ps), where repair put two barred
``HB1xp67`` cells in series as slew buffers. The bands are uneven: 170 top
flops a chain at the ends and up to 963 under ``u_port3``, since the lookup
engine sits at the centre.

Later RTL infers 1,097 clock gates at the top. The stitch now orders each
band's core_clk flops ahead of its cfg_clk flops, tracing a flop's clock
through its gate, so that a chain crosses between the two trees once. The
chain trace in ``scripts/check_floorplan.py`` now also checks that chain c
passes ``u_port{c/4}/scan_in[c%4]`` and that every scan flop is on a chain.

Not checked: a shift simulation through the chains, and the chain order on a
routed layout.
