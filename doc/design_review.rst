Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and a second review later worked further cases through it. Rows R1 to
R13 are the first review's findings and S1 to S4 the second's. Rows F1 to F3
are faults found while the RTL and the testbench were built, and F4 to F16
faults found since in synthesis, the netlist checks, layout and sign-off. Rows M1 to M3
are mutants of the sign-off mutant check that no bench run catches, with the
reason. Rows C1 to C8 come from a review of the clock distribution plan in
:doc:`floorplan`, made from the requirements and that plan alone, and rows E1
to E4 from a review, made the same way, of the early clock of the egress
capture registers and of the trees held from repair. Rows V1 to V8 come from
a review, made the same way, of the clock path thresholds that the timing ECO
sets. Every finding held. The specification carries each fix, and F9, V4 and
the slow clock pin step of V3 have none yet. Bench runs are named by their ``+test`` argument. Layout and timing runs are named by their run record.
R9 to R13 have layout runs now, and none of them has been through sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and outcome
   * - R1
     - Eight ports send 128-byte packets to one subnet. Equal prefixes read
       the same banks, so lookups cannot pair, and the reserved insertion
       slot leaves a backlog that grows until each port falls to about 94% of
       line rate.
     - serious
     - A head whose prefix equals that of a lookup issued in the previous
       cycle shares its reads and result. Issue is age-ordered.
     - ``test=one_prefix`` with route commands running: passes,
       ``one_prefix_line_rate_pct`` 99.98
   * - R2
     - VCRC sits in the last word and must be regenerated over a header that
       is known only after the lookup, while about eleven more words arrive.
     - serious
     - A per-port delay FIFO holds the stream until the packet's result
       returns. Rewrite and VCRC regeneration happen at its output.
     - ``test=collide`` and ``test=workload``, every rewritten header and
       VCRC checked: both pass
   * - R3
     - Gray pointers counting modulo 36 change three bits at the wrap, so the
       reader could take stale or unwritten entries.
     - serious
     - Pointers step through consecutive codes from the middle of a 6-bit
       reflected Gray code, so the wrap changes one bit at every depth.
     - ``tests/formal/run_gray_step.sh`` (``make formal``): exactly one bit
       per step proved by abc pdr for all 17 depths from 4 to 20. The RTL
       assertion holds in all 12 bench runs
   * - R4
     - The crossing holds two or three words, so 18 entries tolerated less
       than the 23 ns tied to depth 18, and a writer honouring a full flag
       would refuse words at depth 4.
     - serious
     - ``DESKEW_DEPTH`` counts skew words, each FIFO has four more entries
       (three for the crossing and one for the rise between markers with the
       clocks 200 ppm apart), the writer never refuses a word and the reader
       realigns on overflow.
     - ``test=skew`` at ``DESKEW_DEPTH`` (8) words, no loss, and at 16 words
       on one lane, realignment counted: passes. At depth 8 the plan's
       18 words are no longer tolerated
   * - R5
     - rst_n alone cleared the read pointers while rx_clk kept writing, so
       the reader replayed old words or lost its skew margin.
     - serious
     - During the core reset each read pointer loads the synchronized write
       pointer.
     - ``test=reset_core`` in mid-traffic, ``test=reset_all +seed=7`` from a
       random start: both pass
   * - R6
     - INSERT of a key already present placed a second copy, so lookups could
       return the old route and DELETE left a copy live.
     - serious
     - Every command reads the four candidates and the stash first, and
       rewrites or clears a present key in place.
     - ``test=keys``: passes. ``make model``: both Murphi models find no
       error
   * - R7
     - rst_n freed every cell without returning credit, so the partner lost
       buffer with each reset and stalled.
     - serious
     - ``credit{p}_init`` restarts the partner's counts from the reserves and
       the shared pool.
     - ``test=reset_core`` and ``test=credit`` (rst_n with full buffers):
       both pass
   * - R8
     - A lane 100 ppm fast gains a word every 10,000 words and overflows an
       18-deep FIFO in about 180 us.
     - serious
     - Markers are dropped in idle pop cycles. The specification derives the
       largest marker spacing (10,001 words) and fixes 4,096.
     - ``test=ppm`` over several marker periods: passes
   * - R9
     - Outlines sized at exactly 68% and 62% of synthesized area would end at
       82 to 95% after scan and buffering.
     - serious
     - First outlines include the expected growth and are reset from the
       first routed layout.
     - Floorplan check on the routed layouts. The partition reached 65% at
       depth 18 ("Port partition, routed with views"), below 68 +/- 2, and
       its outline has since been derived again at depth 8 but not routed.
       The top reached 63.5% ("Top, first route to GDS"), inside 62 +/- 2:
       not met for the partition yet
   * - R10
     - Settings launched at the east end missed single-cycle paths of about
       775 um to the partitions, and the LID table stage failed too.
     - serious
     - The LID table sits beside the compare stage. Settings are registered
       into core_clk beside the slave and pass two core stages.
     - Placed timing at SS ("Top, placement on the partition's own views"):
       WNS -18.7 ps, 17 of 23 failing endpoints in the lookup read and
       compare stages, before the compare left the SRAM cycle. Routed
       ("Top, first route to GDS"): WNS -287.6 ps, and the settings paths
       between cfg_clk and core_clk took 35,783 hold buffers: not met yet
   * - R11
     - Egress outputs from partition registers about 216 um above the pins
       missed the 320 ps budget.
     - moderate
     - Every ``eg{p}_*`` signal is registered in the SRAM pair's channel,
       with skid buffers on valid/ready.
     - Placed timing at SS: one failing endpoint (``eg4_desc_vl``) at WNS
       -18.7 ps ("Top, placement on the partition's own views"). Routed, the
       worst path ends in channel 5's descriptor skid buffer at -287.6 ps
       ("Top, first route to GDS"). Sign-off timing not run: not met yet
   * - R12
     - A capture tree shared with the FIFO flops failed hold and the 40 ps
       within-lane spread.
     - moderate
     - The capture flops get their own first branch, with clock minus data
       between -250 and 250 ps and within 20 ps inside a lane.
     - "Port partition, capture branch and chain order": with the branch,
       func hold at SS went from -143.9 to 29.9 ps and WNS from -115.1 to
       -10.7 ps. The capture latency and its spread within a lane were not
       measured then; on the final layouts the per-lane capture-budget
       report gives 32.6 ps within a lane and across a port at SS
       (``runs/lane_budget.rpt``, ``f49de34``)
   * - R13
     - The farthest core_clk sink is about 1,075 um from the corner, which
       leaves about 55 ps of the 650 ps cap.
     - moderate
     - The trunk is planned for that length with LVT buffers, and the cap is
       split 450 ps to a partition pin and 180 ps inside.
     - Partition core_clk 174.0 to 229.6 ps at SS and 107.3 to 146.9 ps at
       FF ("Port partition, core_clk insertion"), 50 ps over its share. Top
       routed at about 1.1 ns to the latest sinks, partition pins 605.6 to
       744.4 ps ("Top, first route to GDS"): not met, see F9
   * - S1
     - Port 0's younger lookup issues before its older one, which waits on a
       bank, so the older packet leaves with the younger one's route and a
       fresh, valid VCRC. Two queued lookups of one port with equal prefixes
       could also finish in one cycle.
     - serious
     - Only each port's head can issue or share, and a head does not share
       with a cycle in which its own port issued. Results return in request
       order, at most one per cycle.
     - ``test=collide`` (colliding lookups from four and eight ports): passes
   * - S2
     - Twenty one-cell packets for an unknown subnet are dropped before
       taking cells and return no credit, so the VL stops with an empty
       buffer. Packets lost to an rx reset or a realignment lose their credit
       the same way.
     - serious
     - Every packet dropped without cells returns its credit. After an rx
       reset or realignment ``credit{p}_init`` rises, and falls once the port
       has drained.
     - ``test=credit`` (only dropped packets), ``test=reset_rx`` and
       ``test=skew``: all pass
   * - S3
     - A packet arrives on VL0 with SL 2 mapped to VL3. Charged to the mapped
       VL, it returns credit on VL3, so the sender's VL0 count runs out and
       its VL3 count overruns the buffer.
     - serious
     - The arrival VL is carried with each packet and used for reserves,
       counts and ``credit_vl``. The mapped VL is used only in the header and
       the descriptor.
     - ``test=credit`` with non-identity SL-to-VL maps: passes
   * - S4
     - Eight ports send 66-byte packets back to back to prefixes in one way-0
       bank. Eight lookups arrive every six cycles and six issue, so the wait
       grows without bound and the delay FIFO loses words in mid-packet.
     - serious
     - A packet whose port has ``LOOKUP_CREDITS`` lookups outstanding at its
       first word is dropped whole as no_room before its lookup, and its
       credit is returned.
     - ``test=small_packets``: passes from a zero start and, since the fix
       of F10, from random starts, with packets dropped for room
   * - F1
     - Under age order with the room check the worst bank wait is 34 cycles,
       so a first word waits up to 46 cycles and the plan's 12-word delay
       FIFO overflows.
     - serious
     - The delay FIFO has 24 words, derived in the specification.
     - model self-test (34 cycles, 24 words), ``test=small_packets`` and
       ``test=collide``: all pass
   * - F2
     - Words that arrive while a reader hunts for markers are discarded. A
       packet sent then, after rst_n, an rx reset or a realignment, never
       returned its credit.
     - serious
     - ``credit{p}_init`` stays 1 until the clear sweep has ended, the port
       has drained and its lanes are aligned again.
     - ``test=reset_core``, ``test=reset_rx``, ``test=credit`` and
       ``test=reset_all +seed=7``, which failed before the fix: all pass
   * - F3
     - The RTL assertion that each write pointer step changes exactly one bit
       was false at the first rx_clk edge after a minimum-length rx reset,
       where the pointer has not moved and no bit changes.
     - minor
     - The RTL assertion requires at most one bit. Exactly one bit per step
       is proved in the formal harness.
     - ``test=reset_rx`` and every other bench run, and ``make formal``: pass
   * - F4
     - Synthesis wrote the regenerated VCRC's variable-offset write back as an
       out-of-range part-select, which the simulator misread, so the netlist
       put zeros in the VCRC of every packet whose field lay above the last
       word's first four bytes.
     - serious
     - The field is written at each of its eight constant offsets under a
       compare.
     - Found by the unmutated bench of sign-off's mutant run. That run now
       passes and catches 26 of 30 mutants
   * - F5
     - ``axi_bresp`` and ``axi_rresp`` had no reset and were unknown after
       reset.
     - moderate
     - Both are reset to OKAY with the interface.
     - Four-state check on the top's RTL (``tests/xprop``), which found it:
       passes, every control output known for 600 cycles after the minimum
       resets. Not yet run on the top's netlist
   * - F6
     - cfg_clk is held while ``rst_n`` is asserted, so the AXI handshake
       outputs, which are reset on cfg_clk, could show their power-up value
       until its first edges.
     - moderate
     - Every ready and valid output is gated with the cfg_clk interface
       synchronizer, which takes ``cfg_rst_n && rst_n`` and so clears at the
       assertion of either reset.
     - No run yet reads these outputs while ``rst_n`` is asserted. The bench
       checks them during ``cfg_rst_n`` (``test=reset_cfg``): passes. A
       first gate with the core-side settings reset left the outputs 29 ps of
       their budget ("Top, first route to GDS"), and the top has not been
       routed with the present gate
   * - F7
     - The clock mux mapped from an ``assign`` put logic in the rx clock path,
       so synthesis gated no register behind it and kept an enable
       multiplexer on every deskew FIFO bit, about 10,000 cells too many.
     - moderate
     - The mux is built from two kit cells kept as written, and the FIFO
       crossing bound is written by clock.
     - "Port partition, clock gates on the rx domain": 2,599 clock gates over
       15,261 bits, 37,681 cells against 47,750 at depth 18
   * - F8
     - Shift-mode hold missed by 197.3 ps at the lane inputs and ``rx_rst_n``,
       and wherever a scan chain stepped from the core tree onto the rx tree,
       which in shift mode runs about 200 ps later.
     - serious
     - The lane inputs and ``rx_rst_n`` get a static shift-mode input delay
       with a written reason, and each chain takes its rx flops last, so it
       steps onto the rx tree once.
     - "Port partition, shift-mode hold": shift hold 30.0 ps in run 6 and
       33.7 ps in run 7, at SS on global-route parasitics
   * - F9
     - R13 measured. The test mux and the trunk take about 470 ps to the tap,
       the partition pins see 605.6 to 744.4 ps at SS against their 450 ps
       share, and the latest sinks about 1.1 ns against the 650 ps cap. The
       skew across both levels reads 790 ps against 120 ps.
     - serious
     - None yet. The trunk and the split of the cap must be planned again.
     - "Top, core clock trunk and trees" and "Top, first route to GDS": not
       met
   * - F10
     - Back-to-back 66-byte packets on every port to prefixes sharing one
       bank (``test=small_packets``), with the lane traffic one word slot
       later than in the zero-start run, fill port 1's delay FIFO to its 24
       words at about 4,100 ns. The FIFO's output side drains one word every
       two cycles, the rate at which words arrive, so a backlog left by a
       long lookup wait never drains while traffic continues. Words are then
       overwritten, and packets leave with the routes of later packets. The
       derivation that 24 words cannot overflow assumed the backlog drains.
     - serious
     - The lost slot was the end of each packet cut short after its lookup,
       which took an output slot of its own (the run cuts a fifth of its
       packets short).
       Such a packet now ends with its last stored word, which the parse
       stage flags as last when the next start arrives. A packet known to
       fail when its first word leaves takes no cells, and only a packet that
       will free cells waits for the chain walker. The output side then loses
       no slot behind a backlog, and the 24 words derived in the
       specification hold.
     - RTL runs of ``test=small_packets`` from random starts (seeds 1 to 6
       with random initial values, and all ones) and from a zero start:
       all pass, and the fullest delay FIFO holds 12 words, where the zero
       start reached 24 before. The other 11 runs pass, at 99.98% line rate.
       Gate-level runs of the partition pass from random starts
       ("Partition, whole sign-off with the F10 fix and lockup latches")
   * - F11
     - One top reset register drove every buffer channel's skid buffers and
       the credit registers across the 800 um row. After the tree the far
       ones missed setup by up to 162 ps through a chain of 30 buffers.
     - serious
     - Each port's channel and credit registers take a reset register of
       their own, loaded from the synchronizer on the same edge, so the
       reset timing in the specification is unchanged.
     - "Top, pin-side skid buffers held in the SRAM channels or left free":
       the reset registers reach their loads; the copies for the eastern
       ports are one hop from the southwest corner (-6.9 ps at placement)
   * - F12
     - Both ends of each egress valid/ready pair arrive late, the pins at
       320 ps and the partition's outputs at about 360 ps. One skid buffer
       between them missed setup by 49 ps after routing wherever it stood.
     - serious
     - Two skid buffers stand in series on each pair, one beside the pins
       and one beside the partition. ``EGRESS_READ_LATENCY`` becomes 8.
     - all 12 bench runs; "Top, pin-side skid buffers held in the SRAM
       channels or left free": placed WNS -29.8 ps
   * - F13
     - A partition chain ended on rx_clk flops, so the partition's timing
       view gave ``scan_out`` an arc from rx_clk alone. The top then timed
       its own scan flops behind it against rx_clk in func (-160.3 ps at
       sign-off) and left them untimed in shift.
     - moderate
     - Each chain ends on a core flop after its rx flops, with a lockup
       latch at each change of tree, and ``scan_out`` is buffered.
     - "Partition, whole sign-off with the F10 fix and lockup latches":
       crossings, scan shift simulation and slack pass
   * - F14
     - Each egress input passed the pin-side skid buffer's head mux and
       spare enable before its first register. With a clock tree of about
       680 ps and 5% derates, setup at SS and hold at FF on these inputs
       could not both be met: -143.0 ps setup on 1,151 endpoints
       ("Top, hold repair on global-route parasitics"), then -58.6 ps hold
       at FF on 741 endpoints ("Top, egress inputs timed late in the flow").
     - serious
     - Every ``eg{p}_*`` input goes straight to a plain flop at the pins.
       The read requests pass a three-entry pin buffer, and the read latency
       becomes 9. The descriptor port gets a ready latency of two cycles, as
       the interface states.
     - the bench's egress model and its ready-latency check, all bench runs;
       the top's sign-off slack group
   * - F15
     - In shift, each partition's rx tree took scan_clk from the partition's
       own scan_clk pin and its core tree from core_clk, through the top's
       mux and trunk. The trees started hundreds of ps apart, and flat shift
       hold missed by -128.9 ps at FF on the Gray pointer synchronizers,
       which the partition alone cannot see.
     - serious
     - The rx clock mux takes its test clock from the partition's core_clk
       pin, and the partition's scan_clk pin is removed.
     - partition flow: the rx tree arrives about 200 ps after the core tree
       in shift, and the Gray pointer hold holds +224.0 ps at SS and
       +128.0 ps at FF (partition alone); flat timing across both levels
   * - F16
     - The checks of seven RTL modules armed on the first low edge of their
       reset. The partition's core reset passes plain registers after the
       top's synchronizer (``port_middle_n``, ``port_reset_n`` and the
       partition's ``core_reset_n``), whose random start values gave port 2
       a low edge and then a high one before the reset arrived, and the
       queue's check judged random state at 2.0 ns.
     - moderate
     - The checks arm once the reset has been low at four edges in a row.
       The start-up values give at most four edges before the reset's own,
       and the shortest reset is low at the partitions for six.
     - gate-level simulation of the top's final netlist from the second
       random start failed every test (run ``clean_d24fc7e``); with the fix,
       ``signoff run --only bench,coverage,mutants,gatesim`` passes every
       run on both netlists of the top, with mutants 96.7% and 95.0%
   * - M1
     - Mutant: ``event_counters`` carry into byte 2 stuck at 0 (the VCRC drop
       counter of port 5). No bench run reaches it.
     - low
     - No test. The counters are read-only and cleared only by ``rst_n``, so
       they cannot be preloaded. The carry needs 65,536 VCRC drops, at least
       three lane words each (196,608 words, 251.7 us at line rate), and the
       bench simulates 6 to 7 us a second, so one run would take 35 to 41 s
       against the 40 s budget of a run. The carry from byte 0 into byte 1
       is exercised, and every byte uses the same logic.
     - not covered; listed as a surviving mutant
   * - M2
     - Mutant: ``buffer_manager`` drops ``!release_active`` from the drained
       condition.
     - none
     - No test: equivalent under legal use. ``release_active`` is 1 from the
       drop of a packet that holds cells until the cycle that frees its last
       cell, and while it is 1 at least one cell is taken, so "all 64 cells
       free" already fails. Only an egress that frees a dropped packet's
       cells could tell the two apart, and it never receives those cells.
     - argument only
   * - M3
     - Mutant: ``route_insert`` bit 1 of ``path_count`` stuck at 0 at the
       match mux.
     - none
     - No test: equivalent. ``path_count`` is set to 1 only where a
       displacement search starts, where bit 1 is already 0, and it is read
       only during that search. The update, stash-match, absent and
       free-slot branches end the command without reading it.
     - argument only
   * - C1
     - The cap cannot be met with the plan's rate. The trunk's 0.35 ps/um at
       sign-off holds for the trunk alone. Pin to corner over the whole
       975 um route was 0.425 ps/um at sign-off (pins at 500 ps on the
       layout of ``536ac90``), which puts the farthest partition register at
       about 701 ps, while the cap needs 0.373 ps/um end to end.
     - serious
     - Build the drop like the trunk (double-width M6 and M7, ``BUFx16f``
       every 105 um or less), and use the mux's SLVT variant (about 22 ps).
       Budget again on a routed and extracted top.
     - open: the drop and the mux are unchanged; core_clk insertion stands in
       the pending list
   * - C2
     - One tap at the centre of the band serves 13,000 registers over the
       whole die. The egress registers of port 0 are about 1,190 um of wire
       from the corner, against 975 um for the farthest partition pin, and
       the top's tree costs 315 to 369 ps where the partition's, at a
       similar sink count, costs 166 to 201 ps.
     - serious
     - Several taps of equal depth from the drop's root or nodes, each for a
       region no larger than a partition.
     - open: not tried
   * - C3
     - Clock-pin slew misses 60 ps on 572 pins at TT in the plan's own
       estimate (worst 113.1 ps, the divider's clock pin on the trunk net).
     - serious
     - Give the divider its own buffered branch, and size the trunk, drop and
       leaves for the limit at SS.
     - partly: the divider takes its inverter and the mux beside it; the
       sign-off clocks check reads the slew at TT
   * - C4
     - cfg_clk misses its 765 ps cap (771.3 to 797.4 ps) and trails every
       core_clk sink at SS by up to 123.6 ps, while at FF it falls inside the
       core range. cfg_clk to core_clk setup at SS loses about 200 ps of the
       640 ps window.
     - serious
     - Take the repair buffers off the divider's path and give the mux an
       inverter of its own, so that the divider's stage is mostly cell delay
       at both corners, and set the divider's lead from the measured arrival.
     - done in the hook; measured by the top's sign-off slack group
   * - C5
     - The plan's own skew rows add up to 134 ps (top registers and SRAMs
       at 516 to 650 ps), not 120 ps.
     - moderate
     - The plan's table is corrected in the measured columns; the build
       measured 85.0 ps.
     - the own clock script on the final layouts
   * - C6
     - Between the levels and into the SRAMs, skew and 5% derates take 18% to
       22% of the cycle at SS, and hold at FF needs 94 to 118 ps of data
       delay on the partition to top and SRAM to top paths.
     - moderate
     - No change to the plan. The flow repairs these paths in both corners,
       and the partition-side skid buffers take the partition's outputs.
     - the top's sign-off slack group
   * - C7
     - Shift mode is not planned: no figure for scan_clk through the muxes.
     - moderate
     - The scan line to the cfg_clk mux and its nets are kept out of repair,
       and its delay cells set the cfg_clk registers' shift arrival against
       the core ones. Chains change tree only through lockup latches.
     - the top's sign-off slack group in shift
   * - C8
     - The budget leans on figures not read: the slew at the partition pins,
       the rx capture latency and skew at FF, and the capture window.
     - moderate
     - Read them on the final layouts.
     - the partition's sign-off (rx insertion, port skew) and the per-lane
       capture-budget report
   * - E1
     - The capture branch is picked on the slow corner alone. A branch whose
       skipped delay is cells and whose added delay is wire keeps less of its
       offset at FF, and at 75 ps at SS with 30 ps at FF no pad count meets
       setup at SS and hold at FF.
     - serious
     - The tree step logs each branch's offset at both corners, and the ECO
       logs each capture register that it leaves short. The offset at FF is
       not yet a condition of the pick.
     - ``top_s5g``: 54 to 91 ps at SS and 19 to 47 ps at FF by the flow's
       estimate, and every capture register met setup and hold in sign-off's
       slack group
   * - E2
     - Each capture register feeds registers at the mean, whose hold then
       needs about 40 ps more at FF, and only the route stage's repair on
       estimated wires pads them.
     - moderate
     - None beyond the flow's hold repair with its 15 ps margin.
     - the top's sign-off slack group at FF (met on ``top_s5g``)
   * - E3
     - The ECO put at most one pad on a capture register and counted it at a
       fixed 30 ps, while one pad takes 24 to 41 ps at SS.
     - moderate
     - The ECO puts up to ``ECO_HOLD_PADS_MAX`` pads on, each counted at its
       own delay at both corners.
     - the ECO's log of each run
   * - E4
     - Tree nets held to M4 and M5 run slower on M4 than the builder's M5
       estimate, by about 8 ps over 200 um.
     - minor
     - Moot: holding the tree nets to M4 and M5 spread the registers by up to
       265 ps (``top_s5f``), and the tree nets are left to the router.
     - record "Top, egress capture registers clocked ahead, and hold repair in
       shift"
   * - V1
     - The ECO's own extraction of the layout with the new clock thresholds
       ends 2.4 ps short of setup on one endpoint, and the sign-off figures
       quoted beside it belong to the layout before the change.
     - serious
     - Sign the changed layout off before it is taken.
     - ``signoff run --only slack,electrical`` on the layout of ``d24fc7e``
       (run ``top_s7e``): setup +4.6 ps, hold +1.1 ps in func and +0.9 ps in
       shift at FF, electrical passes. The whole sign-off of the layout
       (run ``clean_d24fc7e``, record "Top, whole sign-off with the clock
       path thresholds") passes slack, clocks and electrical and fails
       gate-level simulation from one random start, on an assertion that
       arms on a start-up reset pulse
   * - V2
     - The latest core_clk sink is 2.8 ps under the 650 ps cap, the ECO's
       ceiling on later clocks (655 ps derated) is not derived from the clock
       report's measure, and the clock-pin slew step adds a buffer with no
       test against the cap.
     - moderate
     - The ceiling governs only the clocks that the ECO delays, and the
       latest sink is a gated register of the lookup engine that the ECO
       does not move. The only register that the slew step serves is the
       cfg_clk divider, clocked at 319.5 ps. A test against the cap in the
       slew step and a ceiling read in the clock report's measure are not
       in this release.
     - ``make signoff-clocks``, which fails above 650 ps, in ``make signoff``
   * - V3
     - Two ECO steps move register clocks (late port registers one stage
       higher, a buffer at a slow clock pin) with no hold test, and the
       shift hold is not read again after them.
     - moderate
     - The late port register step now has one: every end of a moved
       register's outputs takes the register's lead at FF off its listed
       shift hold and is timed again in func, and takes pads where either
       falls below its margin. The slow clock pin step still has none; it
       added no buffer on the layouts of ``67ca0ab``.
     - ECO log of ``top_s11c``: 392 ends behind moved clocks, 5 padded; a
       first run without the padding left three scan inputs behind moved
       registers at -3.2 ps of hold at FF in sign-off. Sign-off reads hold
       in func and in shift at SS, TT and FF on the final layout.
   * - V4
     - The capture branches on RVT and the rest of the tree on SLVT vary
       apart across the die more than one 5% derate covers (RVT spreads about
       1.35 times as far between corners in the kit's tables), and the
       capture registers' hold at FF is the thinnest in func.
     - moderate
     - Make the branches later with SLVT cells of lower drive (``BUFx6f`` or
       ``BUFx4f``, 7 to 16 ps a stage at SS) instead of RVT, so that the
       tree keeps one flavour. Not in this release, whose sign-off applies
       the requirements' 5% to every cell alike.
     - open; sign-off hold at the capture pins +1.1 ps at FF (``top_s7e``)
   * - V5
     - Clock slew was given at TT on placement parasitics only, and the RVT
       branches raise the slew at 96 capture register clock pins.
     - moderate
     - Sign-off reads the slew at every clock pin of the routed layout
       against 60 ps at TT.
     - electrical and clock checks of sign-off (``top_s7e``): pass
   * - V6
     - The SLVT share is not bounded by the ECO's swaps.
     - minor
     - ``make signoff-slvt`` reports the share of each level's final netlist
       against 32%.
     - ``make signoff-slvt`` in ``make signoff``
   * - V7
     - cfg_clk moved about 76 ps earlier against core_clk in func, and the
       scan delay stages on the cfg_clk scan line were set before the
       change.
     - minor
     - Held: in shift scan_clk passes neither the divider nor any other
       swapped cell but the two muxes, which moved alike, so the shift
       relation that the delay stages set did not change.
     - sign-off shift hold (``top_s7e``): +0.9 ps at FF
   * - V8
     - The plan gave the cfg_clk gain of the divider and its mux as about
       95 ps (the trial shows 76 ps) and the capture registers' move as
       about 12 ps (20 to 33 ps against the rest of the tree at SS).
     - minor
     - The figures in :doc:`floorplan` are corrected.
     - :doc:`floorplan`, section "Timing ECO"
