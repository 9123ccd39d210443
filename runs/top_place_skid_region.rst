Top, pin-side skid buffers held in the SRAM channels or left free
=================================================================

Three top runs tested where the egress skid buffers should stand. All run on
the partition with lockup latches, and the last two on the RTL with two skid
buffers on each egress pair and a reset register for each port's channel
(``29780d4``).

A first run (stopped in global routing) held the single skid buffer of each
pair in its port's packet SRAM channel by a placement region. Placed WNS fell
to -142.3 ps and -161.9 ps after the tree, led by the top reset register's
fanout across the row into the credit and skid registers (a chain of 30
buffers), and global routing needed 2,912,734 um of wire against 1,951,599 um
in ``top_route_skid_settings``. The reset register was split by port in
``97a600f``.

The two placements below differ only in the region that holds the pin-side
skid buffers in the channels::

   held:  [INFO GPL-1018] Final HPWL (um): 2290158.88
   free:  [INFO GPL-1018] Final HPWL (um): 1683868.85

.. list-table::
   :header-rows: 1

   * - Figure (SS, placed, flow estimate)
     - Skid buffers held
     - Skid buffers free
   * - func WNS
     - -79.9 ps
     - -29.8 ps
   * - func TNS
     - -16,909.9 ps
     - -157.4 ps
   * - func worst hold
     - 21.6 ps
     - 21.8 ps
   * - shift WNS
     - 73.7 ps
     - 140.3 ps

With the region the placer spread the whole design, and the region is gone
(``095bc8b``). Free, the placement is within 5% of the period. The worst
paths are the pin-side read skid buffer of port 3 (-29.8 ps) and the reset
registers of the eastern ports, one hop from the southwest corner
(``port_middle_n[7]`` -22.7 ps, ``channel_reset_n[7]`` -6.9 ps). Neither
placement was taken further.
