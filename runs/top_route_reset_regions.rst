Top, routed with the port clock balance, then placed with the reset and skid regions
====================================================================================

The routed run (``e460eeb`` RTL and flow, with the lockup exception and the
shift lane budget of ``bd5433f``) took the top through detailed routing with
the port register clock balance, three scan_clk delay cells, SRAM buffers
under the nearest parent and lockup latches in the chains. The placement came
out at -44.0 ps (the SDC changes moved it from the -29.8 ps of
``top_place_two_skids``), and after routing the worst paths were the egress
pins into the pin-side skid buffers, which stood 192 um from their pins::

   u_channel3.u_read_pin_skid.out_data[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1209.21 1340.75 -131.54 (VIOLATED)

The tree step balanced 2,718 port registers from 693.8-756.7 ps to
706.1-756.7 ps (mean 728.4 ps at SS, placement parasitics) with 59 delay
cells. The capture register of that path was still clocked 104 ps before the
port's mean at its early arrival, since 5% derates on a 700 ps tree take about
70 ps out of every port path.

A trial placement held the pin-side skid buffers in a 16.2 um region at the
foot of each packet SRAM channel: the skid paths left the list, but the credit
and channel reset registers of port 7 now missed by up to 145.4 ps, one hop
from the southwest corner. The run below adds a region for the core reset
synchronizer at the centre of the band (``6ad086d``).

.. list-table::
   :header-rows: 1

   * - Figure (SS, flow estimate)
     - Routed run
     - Trial placement, skid regions
     - Placement, skid and reset regions
   * - placed func WNS
     - -44.0 ps
     - -145.4 ps
     - +9.5 ps
   * - placed func TNS
     - -2,005.9 ps
     - -735.5 ps
     - 0.0 ps
   * - placed shift WNS
     - 163.0 ps
     - 62.3 ps
     - 234.1 ps
   * - half-perimeter wire
     - 
     - 1,731,360 um
     - 1,727,063 um
   * - routed func WNS / hold
     - -131.5 ps / 16.7 ps
     - 
     - 
   * - routed shift hold
     - -20.9 ps
     - 
     - 
