Port partition, placement without full adder cells
==================================================

With synthesis at high effort, a 5% derate figure and a timing repair after
detailed placement, the placed partition still missed by 172.5 ps. The worst
paths were sums in the buffer manager built as chains of ``FAx1`` cells, each
50 to 80 ps at SS::

   Startpoint: u_buffer.over[1]$_DFF_P_
   Endpoint: u_buffer.shared_used[8]$_DFF_P_
        94.3   94.3 v u_buffer.over[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        65.0  159.3 ^ _061761_/CON (FAx1_ASAP7_75t_R)
        49.2  208.4 v _061761_/SN (FAx1_ASAP7_75t_R)
        ...
        54.9  740.1 ^ _069403_/SN (FAx1_ASAP7_75t_R)
              -172.5   slack (VIOLATED)

``FAx1`` was then barred in synthesis and in the flow, so that sums are built
from gates, and the router ran at its high effort. Both changes went in
together, so their shares are not known apart. Synthesis gave 47,613 cells
(17,470 registers) and 8,504.5 um2, 0.9% more area than with the adder cell.

.. list-table::
   :header-rows: 1

   * - Figure (SS, func, placement)
     - Before
     - After
   * - WNS
     - -172.5 ps
     - -20.4 ps
   * - TNS
     - -14,861.2 ps
     - -461.6 ps
   * - worst hold, ideal clocks
     - 9.8 ps
     - 17.0 ps
   * - instances placed
     - not recorded
     - 54,828
   * - cell area
     - not recorded
     - 10,197 um2 (61%)
   * - SLVT share
     - not recorded
     - 8.4%

The shift mode met setup by 2,519.6 ps with hold at 17.0 ps. The remaining
failures all come from the RTL: 38 endpoints in the aligner start at
``rst_n``, 10 in ``u_output.delta`` at ``cfg_sl2vl``, and two single paths end
at ``credit_init`` and ``u_credit.pending``.
