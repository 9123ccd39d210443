Top, first placements
=====================

The first runs of ``ingress_cluster`` took the top RTL through synthesis with
the partition as a black box, the floorplan scripts, the power grid and global
and detailed placement with the stock repair. The partition was represented
by a provisional abstract: a LEF written from the partition's placed database
(92.016 x 162 um) and a Liberty view made from its ports, with 80 ps clock to
output and 40 ps setup at the pins. Every figure below rests on that view and
on the typical-only SRAM models, so all of them are estimates.

Synthesis gave 69,879 cells (17,291 registers) and 11,085 um2 of the top's
own cells, against the 32,000 cells planned. Placement added port and repair
buffers and ended with 85,248 cells, above the specification's ceiling of
64,000. Of the registers, 7,072 sit in ``u_lookup`` and 2,208 in
``u_counters``.

Findings
--------

The first placement put the core reset synchronizer in the middle band,
beside the reset registers that it feeds, so ``rst_n`` crossed the core from
its pin in the southwest corner through 14 buffers::

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_core_reset.chain[1]$_DFF_PN0_
          669.5   data arrival time
          647.0   data required time
          -22.5   slack (VIOLATED)

The floorplan now holds ``u_core_reset`` in a placement region in the
southwest corner, and that path left the worst list.

The cfg_clk test mux was mapped to an ``OA222`` gate whose consensus term
joins ``scan_clk`` and the divider register. In shift mode the timer inferred
a clock gating check there (-2,403.8 ps of hold on ``_081535_/C2``). With
``test_mode`` at 1 the term cannot change the output, so the constraints now
drop that inferred check in shift mode, with the reason beside it.

The worst setup paths run from the route SRAMs to the read-stage registers
of the lookup engine. The SRAM's clock to output takes 240 ps with its 10%
derate, the bank select about 130 ps and the prefix compare and parity, which
the RTL computes in the same cycle, the rest::

   Startpoint: u_route_w3_b3.u_ram
   Endpoint: u_lookup.read_equal[3]$_DFF_P_
   239.8  239.8 v u_route_w3_b3.u_ram/rd_out[38] (fakeram_256x128)
          373.2 v _102473_/Y (AO221x2_ASAP7_75t_SL)
          648.0   data arrival time
          -40.5   slack (VIOLATED)

The easternmost pair was 230 um from the read registers, so the route SRAM
row was shortened from 457.8 to 414.4 um: neighbouring pairs now abut on
their pinless edges, and each pair's channel keeps the 14 um of rows that
still take taps. The rest needs the RTL to move the prefix compare and parity
into the compare stage, as the lookup round trip plans.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement)
     - First
     - Reset region
     - Short SRAM row
   * - WNS, func
     - -67.7 ps
     - -87.2 ps
     - -40.5 ps
   * - TNS, func
     - -1,867.8 ps
     - -1,978.1 ps
     - -748.3 ps
   * - worst hold, func, ideal clocks
     - 29.9 ps
     - 35.6 ps
     - 37.2 ps
   * - worst hold, shift, ideal clocks
     - -2,403.8 ps
     - not run
     - -2.2 ps
   * - cells placed
     - not recorded
     - not recorded
     - 85,248
   * - utilization (all instances over the core)
     - 61%
     - 61%
     - 61.0%

The second run differed from the first in its netlist too, since the RTL
changed between them, so its worse slack is not the region's doing. The
shift report of the second run stopped on a command that the timer does not
have (``set_disable_clock_gating_check``), now replaced. The remaining shift
hold miss of -2.2 ps is the removal check of ``cfg_rst_n``, which the
constraints now bound as in func.

Two more runs followed on newer RTL, in which the read stage of the lookup
engine keeps only partial parities of each word and the compare stage folds
them. The first of them failed on
the constraints alone. The scan ports had a 64 ps func budget against
core_clk, so ``u_port7`` to ``scan_out[28]`` missed by 116.3 ps across the
row, and in shift ``rst_n`` took the 1,000 ps input delay of the functional
ports under its 640 ps bound (-427.5 ps). Outside shift the scan ports now get
four core cycles, since scan_en holds every flop on its functional input, and
in shift the resets keep a zero input delay and their func bounds.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement)
     - Scan budget
     - Last on the provisional view
   * - WNS, func
     - -116.3 ps
     - 18.5 ps
   * - TNS, func
     - -3,634.5 ps
     - 0.0 ps
   * - WNS, shift
     - -427.5 ps
     - 583.6 ps
   * - worst hold, func and shift, ideal clocks
     - 33.9 ps
     - 42.9 ps
   * - cells placed
     - not recorded
     - 85,667 (11,160 um2, SLVT 9.7%)
   * - utilization (all instances over the core)
     - 61%
     - 61.0%

In the last run on the provisional view the worst func paths are the egress read request into its
skid buffer (``eg1_rd_valid``, 18.5 ps), the lookup engine's bank write data
into ``u_route_w3_b3`` (18.7 ps) and the compare select (19.4 ps). Synthesis
of that RTL gave 70,622 cells (17,299 registers).

Not checked: clock tree, routing, congestion beyond the placer's estimate,
and every path into or out of the partition, whose view is provisional. The
runs on the partition's own views follow in the next record.
