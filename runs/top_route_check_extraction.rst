Integration checks on the extraction, and partition views for shift mode
========================================================================

The layouts are those of ``d24fc7e`` (release 1.1), which later commits
rebuild byte for byte. Only the flow's own integration check
(``make LEVEL.check``, then ``scripts/check_flow.py`` in ``make ci-checks``)
changed; no stage of either level was built again.

Before
------

The check timed a routed database on the global-route estimate of its
wires, and the top's shift mode on the partition's functional view, which
times the lane pins against ``rx_clk``. Shift mode stops ``rx_clk`` and gives
the partition's lane registers ``scan_clk`` from its ``core_clk`` pin, so
those pins had no clock at the top::

   5_route_func:  unconstrained_endpoints 16    setup_ps -43.6  hold_ps 32.0
   5_route_shift: unconstrained_endpoints 2101  setup_ps 207.3  hold_ps 23.3

Sign-off's slack check of the same layout passes (func setup +4.6 ps at SS,
run ``clean_d24fc7e``), and the ECO stage's own extraction ended at -2.4 ps
on one endpoint, so the estimate was 48 ps away from sign-off.

Change
------

* A detail-routed database (``5_route``, ``6_final``) is now extracted with
  the kit's rules and the cut resistances of sign-off's extraction, as the
  ECO stage does, and timed on that extraction; earlier stages keep the
  placement estimate (``3a7edd9``).
* The partition's view step writes a shift-mode view for each corner, in a
  session of its own, beside the functional one; the top's check reads the
  slow shift view in shift mode (``4fd7cdb``). The view step of ``4fd7cdb``
  wrote the three functional views again equal byte for byte to those that
  the top was built on (the LEF too, written first in a scratch folder), so
  ``make ingress_port.abstract ingress_cluster.final`` redid the partition's
  view step alone and no top stage.

After
-----

Runs ``check_s8_port`` and ``check_s8_top`` (``make ci-checks`` at ``4fd7cdb``
on the same databases; ``scripts/check_flow.py`` passes on both levels with
the rows of ``signoff/pending``)::

   ingress_port  5_route_func:  unconstrained_endpoints 0   setup_ps 30.1   hold_ps 27.1
   ingress_port  5_route_shift: unconstrained_endpoints 0   setup_ps 1942.4 hold_ps 27.1
   ingress_cluster 5_route_func:  unconstrained_endpoints 16 setup_ps -12.5 hold_ps 31.6
   ingress_cluster 5_route_shift: unconstrained_endpoints 5  setup_ps 275.0 hold_ps 29.2

The partition's check now reads 5 ps short of sign-off's setup (+35.0 ps).
The top's worst func path is an egress input into its capture register,
against the input budget that the SDC counts from the core tree's mean
arrival::

   Startpoint: eg3_rd_valid (input port clocked by core_clk)
   Endpoint: u_channel3.u_read_pin_skid.capture_valid$_DFF_P_
     627.9  630.8 ^ u_channel3.eg_rdata_link[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     320.0  950.8   input external delay
            1104.3  data arrival time
     40.5  1126.3 ^ capture_clock_3/Y (BUFx6f_ASAP7_75t_R)
            1091.8  data required time
     -12.5  slack (VIOLATED)

In the check's session the mean arrival carries the 5% late derate (630.8
ps), and the capture branch the early one; the ECO notes the same offset
(its session's derated arrivals are about 7% above sign-off's). Sign-off's
slack check passes this path, so the row ``flow_ingress_cluster_setup``
stays in ``signoff/pending`` with the new figure. The five unconstrained
endpoints left in shift are the four AXI address bits that drive nothing
and the forwarded ``cfg_clk_out``, which are also among the 16 in func.

Not done: the top's layout stages still read the functional views in shift
mode (the shift hold session of the ECO among them), so the lane inputs get
no hold repair in shift; their input delay in shift is half the shift
period, and sign-off's shift hold passes.
