Top, whole sign-off of the layout routed at 6ad086d
===================================================

This is the first whole sign-off of the top (``top_t7``), on the layout of
``top_place_reset_centre`` taken through routing and GDS, with the partition
of ``signoff_ingress_port_bounded`` as a hardened macro (its own Liberty views,
LEF and GDS). The flow's routed estimate was -119.4 ps of func setup at SS,
+16.6 ps of func hold and -36.4 ps of shift hold, with no router markers and
265 tracks of global-route overflow.

Findings
--------

Extracted timing misses on the egress ports. The pin-side skid buffers now
stand at the foot of their packet SRAM channels, beside the pins, but hold
repair put up to five buffers on each port input, since some port registers
are clocked up to 150 ps after the mean arrival that the port budgets count
from, and the 5% derates on a tree of about 700 ps take some 70 ps from both
checks::

   fail setup/func/SS: -0.14304 ns (at least 0), eg0_rd_word[0] to u_channel0.u_read_pin_skid.out_data[1]$_DFF_P_/D; 1151 of 50258 endpoints miss
   fail setup/func/TT: -0.009864 ns (at least 0), ... 1 of 50258 endpoints miss
   fail hold/func/FF: -0.001996 ns (at least 0), eg2_desc_ready to u_channel2.u_desc_pin_skid.head[10]$_DFFE_PP_/D; 2 of 50218 endpoints miss
   fail hold/shift/SS: -0.015809 ns (at least 0), u_config.view_data[2]$_DFFE_PP_/QN to u_config.axi_rdata[2]$_DFFE_PP_/D; 2 of 48172 endpoints miss

The electrical group passes, so its pending row (slew at the route SRAM
clock pins and the port buffers of core_clk and eg0_rd_valid) is gone. The
crossings check first found 48 unlisted crossings (the resets into their
synchronizers, the lane resets and the scan inputs into the partitions); with
their entries listed, a run of that check alone (``top_cross``) passes.

Gate-level simulation fails every test from random starts on an RTL
assertion inside a partition, which fires in the first nanoseconds, before
the partition's reset has reached its registers::

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: delay_fifo.sv:81: Assertion failed in ingress_cluster_tb.dut.u_u_port2.u_delay.never_full

Static IR drop is 1.27% on VDD and 1.38% on VSS against the top's 1.75%.
The top's mutants (27 of 30, 19 of 20), coverage, equivalence, the RTL
comparison, routing and the macros pass.

Verdict
-------

The run ended in 8,000 s with SIGNOFF FAIL: 23 checks pass, slack, clocks and
gate-level simulation fail on their pending rows, and four fail for reasons
that are mended since or lie outside the layout::

   fail pending/*: nothing fails under the pending row ingress_cluster:electrical: remove the row
   fail unlisted/func: 48 crossings with no [[crossing]] entry ...
   fail ingress_port: build/signoff/port_t7/report.json says FAIL
   error run: runs/signoff.csv has no row for ingress_cluster: run once with --record, and commit it

The electrical row is gone, the crossings are listed (``top_cross`` passes),
the partition's run failed only on its recorded figures, and
``runs/signoff.csv`` now holds this run's figures for the top. The clock
group passes insertion at the port registers (port skew 54 ps at the worst
corner) but finds clock-pin slew of 86.2 ps at TT against 60 ps on 83 of
19,531 clock pins, behind the delay cells of the port clock balance::

   fail slew/func/TT: 86.187 ps (at most 60), u_channel1.u_desc_pin_skid.out_data[3]$_DFF_P_/CLK; 83 of 19531 pins over

LVS passes (5,930 s; ASAP7 has no device deck, so metal and vias are traced
to the cells' pins, and the partitions are taken as their LEF pins), as do
the exceptions, constrained and sdc audits. Power is 427.2 mW. The run was
not repeated after these fixes.

Checks that passed: lock, size, design, placement, structure, bench,
coverage, equivalence, RTL comparison, mutants, grid, macros, parasitics,
corners, power, static IR drop, routing, DRC, LVS, exceptions, constrained,
sdc and goals.
