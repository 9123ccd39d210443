Both levels, drops under credit_init counted exactly
=====================================================

The partition's whole sign-off ``port_s11a`` left one mutant alive: the
``no_buffer`` event of a packet dropped at its last word in the packet input
(``end_events[5]``), stuck at 0 in the event sum of ``rtl/stat_events.sv``
line 25. That input drop is made only by a packet that starts while
``credit_init`` is 1, and the only bench run that sent such packets was
``reset_rx``, for 150 ns of random traffic. ``COUNT`` no_buffer was held
only to at least the scoreboard's tally, so a window that happened to hold
no short good packet expected nothing. On a copy of the RTL with the mutant,
``reset_rx`` failed with seeds 1, 3 to 6, 8 and 9 and passed with seeds 2
and 7, so it depended on the simulator's random draw.

Fixes
-----

* ``reset_rx`` now sends a fixed set of eight packets while ``credit0_init``
  is 1 (three good ones, one to a missing prefix, one each with a wrong
  VCRC, hop limit 0 and a nonzero LVer, and one cut short by the next
  start), and requires ``COUNT`` events 1 to 6 to rise by exactly what the
  drop priority gives: no_buffer 4, header 2, vcrc 1, hop_limit 1,
  route_miss and no_room 0 (``05722d2``). On the mutant copy the run fails
  with ``BENCH FAIL port 0 COUNT event 5 rose by 0 over packets that started
  while credit_init was 1, expected 4``, with seeds 2 and 7 too.
* The partition's bench list still named the runs from before ``skew_ppm``,
  ``lver`` and ``lid_reset`` were folded in as second phases, and ran
  ``reset_all`` without the simulator's random start, so its sign-off had
  never judged the partition's netlists and mutants against those cases. The
  list now equals the top's (``8e73f2a``).

Neither change touches the RTL, the constraints or the layouts, which stay
those of ``67ca0ab``. A whole run of the top started before the fixes was
stopped after 19 minutes, so that both levels are judged with the same
bench.

Partition (run ``port_s12a``)
-----------------------------

``signoff run signoff/ingress_port.toml -j 12 --record`` at ``8e73f2a`` (1 h
38 min; gate-level simulation of the new phases and the IR drop took the
longest): ``SIGNOFF PASS ingress_port: 27 passed``. Lines from the
report::

   setup/func/SS 0.023685 ns (at least 0), u_buffer.egress_free$_SDFF_PP0_/QN to u_buffer.used[19]$_DFF_P_/D
   hold/func/FF 0.012003 ns (at least 0), u_output.buf_wr_data[146]$_DFF_P_/QN to u_delay.storage[4495]$_DFFE_PP_/SI
   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   lines 100 % (at least 90), 598 of 598 covered
   branches 100 % (at least 90), 263 of 263 covered
   drop/VSS 0.546 % (at most 0.75), 3.82 mV at clkbuf_leaf_3_core_clk (58.266, 55.08)

The former survivor (mutant 12) is caught by ``reset_rx``. Gate-level
simulation passes all twelve runs on both netlists from three random starts
and from all ones, the three second phases included.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port_s11a``
     - ``port_s12a``
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Lines / branches covered
     - 100% / 100%
     - 100% of 598 / 100% of 263
   * - Bench simulation time
     - 52 s
     - 67 s
   * - Setup / hold
     - +23.7 / +12.0 ps
     - +23.7 / +12.0 ps

The bench now takes 67 s of simulation in all, over the 40 s at which
sign-off notes that gate-level simulation and mutants slow down.

Top (run ``top_s12a``)
----------------------

``signoff run signoff/ingress_cluster.toml -j 12 --record`` at ``8e73f2a``
on the layouts of ``67ca0ab`` (2 h 30 min), after ``port_s12a``:
``SIGNOFF PASS ingress_cluster: 29 passed``, the clocks check now without
the pending row for port skew that the whole run ``top_s11c`` had failed on.
Lines from the report::

   setup/func/SS 0.004557 ns (at least 0), eg2_rd_cell[4] to u_channel2.u_read_pin_skid.capture_data[8]$_DFF_P_/D
   hold/func/FF 0.000668 ns (at least 0), eg1_rd_free to u_channel1.u_read_pin_skid.capture_data[0]$_DFF_P_/D
   hold/shift/FF 0.000979 ns (at least 0), u_config.sl2vl_reg[210]$_DFFE_PP_/QN to u_config.sl2vl[210]$_DFF_P_/D
   port_skew/func/FF/core_clk 0.031123 ns (at most 0.032), u_channel0.eg_rdata[83]$_DFFE_PP_/CLK at 0.4223, mean 0.3912; 0 of 2352 port registers over
   drop/VSS 1.1677 % (at most 1.75), 8.17 mV at clkbuf_leaf_88_core_trunk_7_clock (360.504, 30.24)
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   ingress_port build/signoff/ingress_port/report.json says PASS

Every figure that the layouts set equals that of ``top_s11c``. The two
survivors are the known ones of the design review (rows M1 and M3). The
recorded figures in ``runs/signoff.csv`` did not change.
