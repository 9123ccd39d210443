Top, floorplan check
====================

``scripts/check_floorplan.py`` holds a placed DEF and the level's settings to
the floorplan and scan targets. It was run on the top's placed layout and on
a copy of an earlier floorplan DEF in which one route SRAM was turned to R180
(``u_route_w1_b2.u_ram``, orientation ``S``).

On the placed layout every item passed::

   check_floorplan: ingress_cluster, 107071 instances, 4755 pins, core 844.99 x 384.21 um
     pass  utilization 61.0% of a 324,654 um2 core, target 62% +/- 2
     pass  SRAMs in mirrored pairs with pins facing a shared channel
     pass  channels between partitions 4.32 to 4.32 um (at most 12.0)
     pass  southwest corner 20 x 40 um free of macros
     pass  32 scan chains traced from scan_in to scan_out, wanted 32
   check_floorplan: all passed

On the DEF with the turned SRAM it failed and exited with 1::

     FAIL  SRAM orientation R0 or MY on 32 SRAMs: u_route_w1_b2.u_ram S
     FAIL  SRAMs in mirrored pairs with pins facing a shared channel: 2 unpaired,
           u_route_w1_b2.u_ram, u_route_w1_b3.u_ram
   check_floorplan: 2 failed

A missing DEF also ends with exit 1 and a message.

.. list-table::
   :header-rows: 1

   * - Input
     - Items failed
     - Exit
   * - placed layout
     - 0
     - 0
   * - turned route SRAM
     - 2
     - 1
   * - missing DEF
     - not read
     - 1

The scan chains traced at this stage run from each ``scan_in`` port through
port buffers and a partition's ``scan_in`` and ``scan_out`` pins, because the
top's own flops are not yet swapped and stitched. Utilization is reported at
placement and judged only with ``--final``. Not checked: the partition level,
whose DEF the script also reads, and a routed DEF.
