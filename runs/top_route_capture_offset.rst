Top, egress capture registers clocked ahead, and hold repair in shift
====================================================================

The whole sign-off of the layout routed at ``569b8a8`` (record "Top, whole
sign-off on the registered egress pins") left setup at -38.2 ps at SS on 137
endpoints, hold at -1.7 ps at FF in func and -18.5 ps at FF in shift. This
series of top runs, on the partition routed at ``c07b33a``, found why the
egress inputs had no window and reworked the clock of their capture
registers, and added hold repair in shift to the timing ECO.

Cause at the egress inputs
--------------------------

The egress inputs are budgeted against the register nearest the tree's mean
arrival, and the timer gives the reference register's clock path and the
capture register's no reconvergence credit. A script of the session, not
committed, read every register's clock arrival on the sign-off extraction of
``top_s4g``. The capture registers were at the mean (587 to 611 ps against
598 ps at SS, 404 to 426 ps against 415 ps at FF, midway between early and
late), so the earlier reading of a branch early at SS and late at FF was
wrong. The derates alone open the gap::

   setup, SS   reference register late 644.6 ps, capture register early 546.4 ps
               data may take at most 184 ps from pin to D
   hold, FF    reference register early 386.1 ps, capture register late 444.7 ps
               data must take at least 77 ps from pin to D

A buffer takes 2.3 to 2.6 times as long at SS as at FF, so 77 ps at FF costs
more than the 184 ps that setup leaves, and no pad count meets both. A
capture register clocked 50 to 90 ps before the mean needs up to two pads.

Changes
-------

* Each port's capture registers hang on a buffer of their own, led by a head
  buffer from the tree net within 200 um whose arrival comes nearest 75 ps
  before the mean at SS (``CTS_CAPTURE_*``), and sign-off lists them under
  ``[[timing.offset]]``.
* Timing repair is kept off every clock tree cell once the trees are built.
* The timing ECO reads the shift constraints on its own extraction in a
  session of its own and pads the endpoints that miss hold in shift, where
  func setup allows (``ECO_SHIFT_*``). The egress capture padding now puts on
  up to three pads, each counted at its own delay.

Runs
----

"ECO" is the timing ECO's extraction before its changes; sign-off is
``signoff run --only slack``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ECO setup
     - Sign-off
   * - top_s5a
     - partition-side skid buffers held in their strips again (the scan swap
       had dropped them from their groups), capture feeds walked up the tree
     - -136.6 ps, 1,075 ends
     - not run; registers of the lookup engine 110 ps apart after routing
   * - top_s5b
     - capture feeds within 90 um
     - -76.8 ps, 456 ends
     - not run; the shift ECO read slacks in the wrong unit and was stopped
   * - top_s5c
     - head buffer beside the feed; chains shared in equal bands
     - -58.5 ps, 355 ends
     - setup -55.8 ps on 274 (cfg_clk registers at 884 ps, lookup registers
       112 ps apart), hold -2.5 ps at FF on 4 capture registers, shift hold
       -1.8 ps on 4; the shift ECO mended every other shift miss
   * - top_s5d
     - repair kept off the tree, cfg_clk mux held beside its trunk stage
     - -53.2 ps, 197 ends
     - not run; lookup registers 6 ps apart after the tree and 114 ps after
       routing
   * - top_s5e
     - the router's area price and wide late nets, set in the environment
     - as top_s5d
     - not run; the stages ignored both settings
   * - top_s5f
     - every tree net held to M4 and M5
     - flow -128.9 ps
     - not run; registers up to 265 ps apart and global route overflowing
   * - top_s5g
     - placement of ``569b8a8`` kept (no skid groups, no new chain order),
       capture offset, repair kept off the tree, shift ECO
     - -32.9 ps, 54 ends
     - setup -33.6 ps on 37 endpoints; hold met in func and shift at every
       corner (+2.1 ps)
   * - top_s5h
     - top_s5g with the skid groups and the new chain order
     - -61.6 ps, 255 ends
     - not run
   * - top_s5i
     - top_s5g with the chains in equal bands
     - none
     - not run; the tree step stopped, since the first capture register of
       port 1 hung off the mapped tree (the pick now tries each register)
   * - top_s5j
     - top_s5g with a routed-timing repair in the ECO
     - -32.5 ps, 76 ends
     - not run; the repair gained nothing on setup and put in 18,772 hold
       buffers, and was taken out

   * - top_s5l
     - top_s5g with the partition drop two trunk stages ahead of the tap
     - -52.5 ps, 176 ends
     - not run; the partition pins came 35 ps earlier, and the settings paths
       into the partitions (``cfg_vl_reserve``, ``cfg_sl2vl``) missed by up
       to 82 ps in the flow's estimate

   * - top_s5k
     - top_s5g as committed at ``1798738`` (capture pick tries each register,
       up to three ECO pads)
     - -32.9 ps, 54 ends
     - the same as top_s5g; whole sign-off in record "Top, whole sign-off
       with the egress capture registers clocked ahead"

In ``top_s5g`` the capture registers came 54 to 91 ps before the mean at SS
and 19 to 47 ps at FF by the flow's estimate, and the ECO found 4 pads to take
off. The 37 endpoints that miss are partition outputs that cross the band:
the descriptor skid buffers (``u_channel{p}.u_desc_skid``, held at the pin
side since the scan swap dropped their groups) and the lookup requests of
ports 5 to 7 into ``u_lookup.receive_prefix``. The worst::

   u_channel2.u_desc_skid.out_data[4]$_DFF_P_/D    -33.56
   u_lookup.receive_prefix[462]$_DFF_P_/D          -32.22
   u_channel3.u_desc_skid.out_data[3]$_DFF_P_/D    -24.89
   u_counters.near[6]$_SDFF_PP0_/D                 -22.63

What did not work
-----------------

Every change to the placement gave the tree builder other clusters, and
after routing the registers of one unit spread by 110 to 265 ps where the
builder's own estimate had kept 40 ps. Holding the skid buffers in their
strips (``top_s5a`` to ``top_s5d``, ``top_s5h``) is right for those paths,
but it is left out until the tree is robust to placement. Holding every tree
net to M4 and M5, the layers the builder assumes, made it worse. Not checked
on the trial runs: the clocks, electrical and DRC checks, flat timing and the
own clock scripts, which ran on ``top_s5k`` only.

The top's hold buffers number 29,012 on ``top_s5k``, against 32,449 on
``top_s4g`` and 14,681 on ``536ac90``.
