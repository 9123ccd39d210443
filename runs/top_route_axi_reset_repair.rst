Top, AXI4-Lite at the cfg_clk_out pin, the settings reset and repair margin
===========================================================================

The top took the RTL repairs (the LID write held until the settings reset has
cleared the cfg_clk side, the LVer check, the skid buffer checks) and the
AXI4-Lite budgets against ``cfg_clk_out`` at its pin. Each run below is a
layout of the whole top on the partition of its time; the figures of sign-off
come from ``signoff run --only slack`` on the routed layout.

cfg_clk_out on the tree
-----------------------

``cfg_clk_out`` hung on the cfg_clk root, so its pin took the clock a whole
tree ahead of the slave's registers. Its port buffer is now moved onto the
tree after the tree is built.

* ``top_s9a``: from the leaf nearest the port buffer, the pin's driver was at
  821.9 ps at SS against a mean of 714.5 ps over the cfg_clk registers
  (global-route estimate of the final layout), 107 ps late, and the ECO
  reported the AXI inputs' func setup too short to pad them for shift hold.
* ``top_s9b`` and later: the buffer climbs one level a round while the pin is
  later than the mean, and keeps the level nearest it. The tree stage read
  the pin 4.9 ps ahead of the mean (``top_s9b``), 18.6 ps after it
  (``top_s9c``), and 0.3 ps from it (``top_s9d``).

The settings reset and the handshake registers
----------------------------------------------

Sign-off's slack on ``top_s9b`` (run ``top_slack1``)::

   fail setup/func/SS: -0.019796 ns, settings_chain[5]/QN to u_config.sl2vl_reg[17]/D; 5 of 50498 endpoints miss
   fail hold/func/FF: -0.007324 ns, eg0_rd_cell[2] to u_channel0.u_read_pin_skid.capture_data[6]/D; 25 endpoints
   fail hold/shift/FF: -0.060293 ns, axi_arvalid to u_config.ar_wait/D; 40 endpoints

The settings reset left a core_clk register for some 600 cfg_clk registers.
In shift the cfg_clk registers take scan_clk about 140 ps after the core
registers (the scan line's delay cells), so repair put about 250 ps of hold
buffers on that net, and its far ends then missed setup. The same net reached
the handshake registers through the interface reset, which left their func
setup at a few ps, so the ECO could put no shift hold pad on the AXI inputs
that they capture. A cfg_clk register now takes the settings reset first
(``d75289a``, then ``46b18e3`` for the handshake registers), and the net
spreads within cfg_clk. On ``top_s9e``, before the handshake registers
followed, the interface reset still carried eleven hold buffers (about
440 ps at SS) behind the chain, and sign-off's shift hold missed by 66.7 ps.

The egress capture registers got a pad only where setup had 30 ps to spare;
each pad is now the first of BUFx2 in RVT and SLVT whose measured delay setup
can give (``32080c2``). Four shift hold pads left the AXI address inputs up to
28.4 ps short with over 200 ps of func setup (``top_s9c``), so up to eight go
on.

Repair margin
-------------

``top_s9d`` (partition at its outline of RTL freeze) came out with the lookup
paths short: the ECO started at -52.7 ps on 306 ends and ended at -31.1 ps on
85, and sign-off (run ``top_slack3``) missed by 31.8 ps on 76 endpoints, worst
from ``u_lookup.g_queue[0].u_queue.head_mask[2]`` to
``u_lookup.g_queue[5].u_queue.read_pointer[0]``. Repair after the tree and
after global routing aimed at zero slack on its estimate. With
``SETUP_SLACK_MARGIN`` at 20 ps on the same placement (``top_s9e``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_s9d``
     - ``top_s9e``
   * - ECO start, setup
     - -52.7 ps, 306 ends
     - -83.0 ps, 177 ends
   * - ECO end, setup
     - -31.1 ps, 85 ends
     - -7.7 ps, 10 ends
   * - sign-off setup, func SS
     - -31.8 ps, 76 endpoints
     - -5.4 ps, 5 endpoints (egress capture)
   * - sign-off hold, func FF
     - -2.3 ps, 7 endpoints (egress capture)
     - -2.7 ps, 2 endpoints (egress capture)
   * - sign-off hold, shift
     - -6.2 ps at FF, 3 endpoints (AXI inputs)
     - -66.7 ps at SS, 9 endpoints at FF (AXI inputs)

Tried and not kept
------------------

The ECO's useful-skew step clocks a launching register one level earlier
where its paths allow. On ``top_s9d`` it moved none: each move left some
endpoint short of shift hold by 1 to 10 ps. Scan inputs were padded for the
lead and left out of that test, in a trial of the ECO stage, and still no
launching register moved (one scan input pad went on, behind a register
clocked later); the trial was not kept.

The last violations
-------------------

``top_s9f`` (handshake registers reset from the cfg_clk copy) met every hold at
sign-off (run ``top_slack5``), and setup missed by 5.7 and 4.1 ps at two event
counter registers fed from partition 0's pins, ``u_counters.near[1]`` and
``near[0]``, which the ECO's extraction read at 11.5 and 15.0 ps. The ECO took a
later clock only below 4 ps; from 20 ps down both take one about 23 ps later at
SS (``top_s9g`` at 12 ps, ``top_s9h`` at 20 ps).

Sign-off of ``top_s9h`` then failed on two items and was stopped::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_awvalid
   fail setup/func/SS: -0.00056 ns, eg0_rd_valid to u_channel0.u_read_pin_skid.capture_valid/D

Timing repair had restructured the logic behind ``axi_awvalid`` and
taken its port buffer with it, and the capture register carried two pads that
the ECO had counted on estimated wires. After its last extraction the ECO now
buffers such an input again, and takes a pad off each capture register still
short of setup, or puts it on SLVT where hold cannot spare it (``c035a23``).
On ``top_s9i`` the ECO ends at setup +3.0 ps and hold +6.6 ps with no end
failing.

Result
------

Whole sign-off of ``top_s9i`` (``signoff run -j 10 --record`` in the
checkout): slack passes at every mode and corner with setup +3.1 ps at SS
and hold +2.1 ps at TT (func and shift), and electrical, LVS, routing, DRC,
IR drop (1.06% and 1.25%), power, gate-level simulation, mutants, RTL and
equivalence pass; the release note gives the state of the run. The project's own
scripts on the same layouts (run ``scripts_s9i``) pass flat timing, SLVT
share and utilization, and miss two targets that the earlier layouts met:

* core_clk skew across both levels 120.6 ps against 120 ps, between the
  egress capture registers at 520.8 ps and the latest partition flops at
  641.4 ps (release 1.2: 111.0 ps);
* lane 0 of ports 3 to 7 spreads 46.6 to 47.3 ps against 40 ps, its start and
  marker flags reaching their capture flops 90 to 102 ps from the pins against
  at most 86 ps for the data bits (release 1.2: 32.6 ps at worst).

Neither was mended: the layouts were not built again after this run.
