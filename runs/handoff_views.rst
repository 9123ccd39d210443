Hand-off views, test build
==========================

The hand-off views of both levels were built with ``make handoff`` from the
current routed layouts of the partition and the top. These layouts were not
final, so those views were a test of the scripts. The last section gives the
build on the final layouts.

Each level's views are written from its final database. The Liberty models
are written in one session a corner and mode, with only that corner's
libraries loaded and the constraints read without driving cells. The SPEF of
each corner is extracted from the routed DEF with the kit's RC rules and the
cut resistances that sign-off's extraction uses. At the partition, the SS
SPEF equals the one that sign-off extracted from the same layout, apart from
its date line.

Read-back
---------

Every view was read back once. The timer read each Liberty alone, each SPEF
against the netlist, and each SDC, and KLayout read the GDS and the LEF.

.. list-table::
   :header-rows: 1

   * - Check
     - ingress_port
     - ingress_cluster
   * - Liberty, six views
     - 866 pins each
     - 4,858 pins each
   * - Netlist
     - 45,910 instances, 14,927 scan flops
     - 142,652 instances, 19,515 scan flops, 8 partitions
   * - SPEF, three corners
     - no loaded driver unannotated
     - no loaded driver unannotated
   * - SDC, func and shift
     - 2 and 1 clocks
     - 11 and 2 clocks
   * - GDS top cell
     - ingress_port, 92.016 x 153.090 um
     - ingress_cluster, 812.592 x 397.170 um
   * - Result
     - PASS
     - PASS

The top's GDS places the eight partitions with their full layout and the 32
SRAMs. The SRAM cells are empty, because the kit has LEF views of its SRAMs
and no layout, so the flow's merge leaves them empty. The read-back accepts
that for the two SRAM cells alone.

The read-back was run once on a copy of the partition's views with its SS
SPEF cut to 20 MB. It failed as it should::

    FAIL readback_spef_SS.log: Error: spef .../ingress_port_SS.spef: Error: 1670 .../ingress_port_SS.spef line 766221, syntax error
    readback ingress_port: FAIL

Times and sizes
---------------

The build ran with ``make -j4`` and two threads a session. The largest
session used 1.8 GB (a top Liberty session).

.. list-table::
   :header-rows: 1

   * - Step
     - ingress_port
     - ingress_cluster
   * - Views
     - 36 s
     - 2 min 54 s
   * - Read-back (``-j3``)
     - about 50 s
     - 1 min 38 s for both levels
   * - Extraction, one corner
     - 18 to 20 s
     - 1 min 51 s to 2 min 7 s
   * - Liberty, one view
     - 7 to 9 s, 2.2 MB
     - 22 to 41 s, 11.9 to 12.7 MB
   * - SPEF, one corner
     - 73 MB
     - 247 MB
   * - GDS
     - 59 MB
     - 281 MB
   * - LEF, netlist
     - 0.14 MB, 6.0 MB
     - 0.77 MB, 16.5 MB
   * - SDC, func and shift
     - 0.34 MB, 0.32 MB
     - 1.86 MB, 1.81 MB

Not checked
-----------

The SDC of each mode is written at the SS corner with its parasitics. The
top's port budgets follow the clock arrivals of that corner, so the written
figures are those of SS. The Liberty models were read back, but were not
compared with flat timing of the layout.

Build on the final layouts
--------------------------

``make -j3 handoff`` was run again on the partition routed at ``c07b33a``
(signed off in record "Partition, whole sign-off with one shift clock
entry") and on the top routed at ``569b8a8`` (run ``top_s4g``). Both levels
read back with PASS.

.. list-table::
   :header-rows: 1

   * - Check
     - ingress_port
     - ingress_cluster
   * - Liberty, six views
     - 865 pins each
     - 4,858 pins each
   * - Netlist
     - 45,997 instances
     - 165,864 instances, 19,611 scan flops, 8 partitions
   * - SPEF, three corners
     - no loaded driver unannotated
     - no loaded driver unannotated
   * - GDS top cell
     - ingress_port, 92.016 x 153.090 um
     - ingress_cluster, 812.592 x 397.170 um, 8 partitions, 32 empty SRAMs
   * - Result
     - PASS
     - PASS

The partition's views are the ones that the top's sign-off reads from the
partition's build folder (``ingress_port_slow.lib``, ``_typical`` and
``_fast``, written in func mode by the abstract stage). The hand-off adds the
shift views and the SPEF. The views are built under ``build/handoff`` and
are not committed.

Build on the layouts of ``f49de34``
-----------------------------------

``make handoff`` was run again on the top routed at ``1798738`` and finished
by the timing ECO of ``f49de34`` (run ``top_s6b``), with the partition routed
at ``c07b33a``. Both levels read back with PASS. The top's netlist has
161,449 instances, 19,611 scan flops and 8 partitions; its GDS holds the 8
partitions, the 32 empty SRAM cells and 594,679 standard-cell instances of
335 masters; each of its six Liberty views has 4,858 pins, and each SPEF
leaves no loaded driver unannotated.

Build from a clean checkout of ``d24fc7e``
------------------------------------------

``make signoff`` on a clean checkout of ``d24fc7e`` with an empty ``build/``
(run ``clean_d24fc7e``) ran ``make handoff`` at its end, on the layouts that
it had just built. Both levels read back with PASS. The top's netlist has
161,326 instances, 19,611 scan flops and 8 partitions; its GDS holds the 8
partitions, the 32 empty SRAM cells and 594,630 standard-cell instances of
335 masters; each of its six Liberty views has 4,858 pins, and each SPEF
leaves no loaded driver unannotated. The partition's netlist has 45,997
instances and 14,927 scan flops. The read-back's slack lines come from a
session without parasitics and only show that the constraints time the
design.
