Port partition, lane strip and global routing
=============================================

The first runs to routing held the lane capture registers, the deskew FIFO
entries and the write pointer in a region along the north edge. Global
routing failed on every such run, with the overflow on a wide band at the
strip's south edge::

   M3   608597  567865  93.31%
   M5   432524  305380  70.60%
   [WARNING GRT-9012] 25% of the die asks for more than detailed routing
   can fill, up to 423% near (82.1, 153.9) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The picture of the placement shows why. The FIFO entries are read by wide
multiplexers whose loads lie south of the strip, so the placer pulled every
entry to the strip's south edge and left its north half nearly empty. The
entries, their read multiplexers and the core logic then met in one dense
band. Splitting the strip into one quarter for each lane, and then lowering
its density to 0.45, moved the band but did not remove it.

A run in which the strip matched no cell (a pattern fault) routed with no
violation. The strip now holds only the 261 capture registers, in a quarter
for each lane 2.16 um high under the lane pins, and the FIFO entries are left
to the placer.

.. list-table::
   :header-rows: 1

   * - Strip
     - Die above 100% at global route
     - Tightest spot
     - Router violations
   * - one region, all lane cells, density 0.70
     - 24.8%
     - 423% at (82.1, 153.9) um
     - not routed
   * - a quarter a lane, all lane cells, 0.60
     - 26.6%
     - 420% at (5.7, 148.2) um
     - not routed
   * - a quarter a lane, all lane cells, 0.45
     - 25.6%
     - 426% at (60.4, 135.7) um
     - not routed
   * - a quarter a lane, capture registers only, 0.60
     - 0.0%
     - 81% at (18.2, 33.1) um
     - 0

The routed run (RTL as of that run, 48,006 synthesized cells, 8,559.2 um2,
die 92.016 x 190.62 um) gave these figures at SS, with global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS
     - TNS
     - Worst hold
   * - func
     - -115.1 ps
     - -617.4 ps
     - -143.9 ps
   * - shift
     - 2,630.4 ps
     - 0
     - -93.2 ps

Both misses come from the layout, not the RTL. The scan chains ended at the
north edge, so each ``scan_out`` pin was a 190 um wire from its last flop
inside the 300 ps output budget. The capture registers hung on the common rx
tree at about 440 ps of latency, while new lane data arrives from 300 ps
after the rising edge, so they failed hold by up to 144 ps. The next run
stitches the chains from north to south and gives the capture registers their
own first branch.
