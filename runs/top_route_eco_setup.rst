Top, setup recovery in the timing ECO
=====================================

The whole sign-off of the layout routed at ``1798738`` (run ``top_s5k``,
record "Top, whole sign-off with the egress capture registers clocked
ahead") left three classes open at the top: setup -33.6 ps at SS on 37
endpoints, one port register 33.5 ps after the mean (limit 32 ps), and
105.6 ps of clock-pin slew at TT on the cfg_clk divider (limit 60 ps). This
series changed only the timing ECO, so every trial starts from the same
routed database (``5_route_flow.odb``, rebuilt from ``1798738`` and equal to
``top_s5k``'s ECO input: 32.9 ps short on 54 endpoints on the ECO's own
extraction, as before).

Causes
------

Scripts of the session, not committed, read the 37 failing paths on
sign-off's extraction of ``top_s5k``:

* Partition outputs into ``u_lookup.receive_prefix`` cross 275 to 330 um of
  the band through 9 to 20 repeaters of BUFx2 to BUFx12f, 11 to 30 um apart,
  with 300 to 370 ps of buffer delay; the first three or four stand within
  2 um of each other at the partition pin. Flow repair (slew, length and
  timing buffering at several stages) left them.
* Partition outputs into ``u_channel{p}.u_desc_skid`` have such chains too,
  and up to five hold pads (117 ps at SS) on the D pin, which the skid
  buffer's short head-to-out path shares. That path keeps 35 to 56 ps of
  hold at FF in func and in shift with the pads on.
* The port register ``u_channel2.eg_rdata_link[0]`` hangs on a leaf of 30
  registers that is one stage deeper than its neighbours.
* ``u_cfg_divider.phase`` is the only register on the trunk net
  ``core_trunk_6_clock``, 230 um from the trunk buffer.

Trials
------

Figures are the ECO's own extraction after the stage (SS, func; setup
margin 4 ps, hold margin 6 ps), worst setup and the count of endpoints
below 0. Each trial adds to the one before unless it says otherwise; none
was committed but the last.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ECO setup after
   * - eco3
     - remove single-input buffers on failing paths whose merged net spans
       60 um or less; move port registers more than 28 ps late one stage up;
       buffer clock pins above 90 ps of slew
     - -20.6 ps on 28 after round 1, -40.6 ps on 34 after round 3: buffers
       with several loads, once removed, slowed the paths behind them
   * - eco5
     - only buffers that drive one load
     - -8.5 ps on 14, then -30.8 ps after round 2: a gate that took over the
       buffer's wire lost more than the buffer took
   * - eco6
     - a gate may take over at most 5 um of wire
     - -6.7 ps on 14
   * - eco7
     - gates on failing paths swap to the SLVT master of their footprint
     - -6.1 ps on 6
   * - eco8
     - gates also take the next stronger drive
     - -12.9 ps on 6 after round 1, -15.8 ps on 9 after round 3; taken out
   * - eco11
     - eco7 with a clock buffer beside a register that still misses, or the
       launching register one stage higher
     - -5.4 ps on 5; sign-off slack (run ``top_s6a``): -4.9 ps on 2
       (``u_lookup.eligible[5]``, ``u_lookup.receive_prefix[439]``)
   * - eco13
     - move a failing register to a later leaf of its tree nearby
     - -17.0 ps on 28, hold -16.5 ps: the leaf's wire made the register
       later than its buffer's arrival told; taken out
   * - eco14
     - eco11 with buffers whose driver has drive 4 or more (its other
       loads 10 ps beyond the margin) also removable
     - -2.8 ps on 2
   * - final
     - recovery works to 10 ps of setup, since in ``top_s6a`` sign-off read
       ``u_lookup.receive_prefix[439]`` at -2.3 ps where the ECO's extraction
       had it above 0; the register at a
       path's end swaps too; the later-clock step tries three buffer sizes
     - -2.0 ps on 1 (``u_lookup.g_queue[7].u_queue.filled[0]``); run
       ``top_s6b``

What the committed stage did (``f49de34``, run ``top_s6b``)
------------------------------------------------------------

From the ECO's log of the final run::

   eco: before, setup -32.9 ps (54 ends failing), hold 6.3 ps (0 ends failing)
   eco: 96 capture registers, 4 pads taken off, 0 pads put on
   eco: 363 pads put on for hold in shift, 0 endpoints kept
   eco: 10 late port registers clocked one stage higher
   eco: 1 clock buffers for slow clock pins
   eco: round 1, 195 ends short of setup, 116 buffers taken off, 109 gates swapped, 56 left short
   eco: after round 1, extracted, setup -5.9 ps (2 ends failing), hold 5.7 ps (0 ends failing)
   eco: round 2, 30 ends short of setup, 3 buffers taken off, 9 gates swapped, 18 left short
   eco: round 3, 22 ends short of setup, 0 buffers taken off, 4 gates swapped, 18 left short
   eco: 3 registers clocked later and 0 launched earlier for setup
   eco: after the later clocks, extracted, setup -2.0 ps (1 ends failing), hold 5.7 ps (0 ends failing)

The 119 buffers taken off were 56 ``load_slew``, 27 ``rebuffer``, 10
``max_length``, 2 input buffers and 24 hold pads; 28 of the 122 swaps were
registers. The router ended each round with no marker, and the session found
no slew or capacitance violator after the last round.

Sign-off of the layout of ``f49de34``, ``signoff run --only slack``
(``build/signoff/top_s6b_slack``)::

   FAIL  slack        42 of 43 items passed, 640 s
           fail pending/*: nothing fails under the pending row ingress_cluster:slack: remove the row
   figures: period_ns=0.64 setup_slack_ns=0.005006 hold_slack_ns=0.003036

so setup and hold are met in both modes at every corner, and the row was
removed. The whole sign-off of this layout is recorded in "Top, whole
sign-off after the setup recovery".

Weaknesses of the stage
-----------------------

Found by reasoning and by the trials above; none is covered by a test of
its own, and sign-off is what judged the result.

* Between extractions the session times changed nets without their
  parasitics, so a removal, a clock buffer's delay or a register's lead is
  counted from a net without wires until the next round's extraction. The
  credits (``ECO_MERGE_CREDIT``, ``ECO_SWAP_CREDIT``) and the rounds stand in
  for that, and the trials of moving registers to other leaves show how far
  it can be off (about 9 ps counted, over 17 ps lost).
* The ECO's extraction and sign-off's differ by a few ps on some paths, in
  both directions (``top_s6a``), which the 10 ps recovery margin covers on
  this layout only.
* A port register moved one stage higher adds its pin to a tree net whose
  slew no step checks; sign-off's clock-pin slew (49.5 ps at TT) is the only
  check of it.
* The shift hold of each change is taken from the shift session's list,
  which is read once before the func session and then lowered by each
  change's fast delay; it is not measured again after the changes. Sign-off
  reads shift hold at +3.0 ps at FF.
