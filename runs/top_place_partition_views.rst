Top, placement on the partition's own views
===========================================

Once the partition flow had written its abstract and its slow and fast
timing views, the top switched to them. The partition outline had grown from
the provisional 92.016 x 162 um to 92.016 x 190.62 um, so the outline was
derived again from the areas: 222,303 um2 of instances over 0.62 gives a core
of 888.192 x 403.92 um (2.2:1), with 61 um left at each end of the partition
row and a middle band of 40.5 um. The SRAM timing is still typical only, so
every figure here is an estimate.

Findings
--------

With the partition's views the timer sees the paths into its pins, and the
first run missed by 108.8 ps. Three kinds of path failed. A few flops of the
settings pipes had drifted into the packet SRAM channels, so one of them fed
``u_port0/cfg_sl2vl[38]`` from 400 um away. The lookup response reached
``u_port0`` through 21 buffers from a register at the south edge. The scan
inputs reach rx_clk flops inside the partitions, which the func constraints
timed as a crossing from core_clk::

   Startpoint: scan_in[13] (input port clocked by core_clk)
   Endpoint: u_port3 (rising edge-triggered flip-flop clocked by rx_clk3)
         -107.1   slack (VIOLATED)

Outside shift the scan ports are now bounded by ``set_max_delay`` over four
core cycles without a hold check, as an asynchronous input is, which cleared
that group (-71.6 ps after). Placement regions under each partition for the
last settings stage were tried next, and the run fell to -1,052.6 ps. The RTL
had changed as well, so the shares are not known apart, but both worst paths
(the shared reserve pipe into ``u_port0`` and the bank write data into
``u_route_w3_b3``) had lost their place in the middle band, which the regions
cover almost end to end. The regions were taken out again.

The RTL changed between these runs. One version drove every
``credit{p}_init`` register from ``u_lookup.table_ready`` in one core cycle
(-687.3 ps), and its repair grew the top to 144,079 cells with 48% SLVT. The
last version, with the partition's own views, placed at -18.7 ps::

   Startpoint: u_route_w3_b3.u_ram
   Endpoint: u_lookup.read_parity[13]$_DFF_P_
   239.8  239.8 v u_route_w3_b3.u_ram/rd_out[42] (fakeram_256x128)
          628.8   data arrival time
          -18.7   slack (VIOLATED)

Of its 23 failing endpoints, 17 lie in the lookup engine's read and compare
stages (``compare_select``, ``read_parity``, ``compare_lid``), three are
``port_reset_n`` and one is ``eg4_desc_vl``.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement)
     - Own views, first
     - Scan bound
     - Last RTL
   * - WNS, func
     - -108.8 ps
     - -71.6 ps
     - -18.7 ps
   * - TNS, func
     - -8,075.2 ps
     - -2,199.6 ps
     - -190.6 ps
   * - WNS, shift
     - 558.4 ps
     - 554.7 ps
     - 551.2 ps
   * - worst hold, ideal clocks
     - 34.0 ps
     - 32.8 ps
     - 16.9 ps
   * - cells placed
     - not recorded
     - not recorded
     - 113,007 (14,076 um2, SLVT 14.7%)
   * - utilization (all instances over the core)
     - not recorded
     - not recorded
     - 61.8%

The timer counts the partition's clock tree path (about 265 ps on core_clk
and 200 ps on rx_clk) against the top's ideal clock at the partition pins,
so paths into the partitions read pessimistic until the top's tree gives the
partition pins their earlier arrival. Synthesis of the last RTL gave 71,872
cells (17,244 registers), and placement added 4,291 port buffers and about
37,000 repair buffers.

Not checked: clock tree, routing and congestion, and the hold figures with a
built tree.
