run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
port_place_first,8a7a3ae,ingress_port,place,-154.5,-10766.6,-8.9,,,48210,,first placement of the partition RTL; synthesis at medium effort; no repair after placement
port_place_repair,8a7a3ae,ingress_port,place,-172.5,-14861.2,9.8,,,,,synthesis at high effort with 5% derate figure; repair after placement; full adder cells on the worst sums
port_place_adders,8a7a3ae,ingress_port,place,-20.4,-461.6,17.0,,,54828,10197,full adder cell barred; router at high effort; 61% utilization
port_cts_first,8a7a3ae,ingress_port,cts,-58.5,-5446.4,7.5,,,62671,10932,stock tree; 6037 hold buffers; rx tree skew 256 ps; shift hold -83.2 ps on the rx reset synchronizer
top_place_first,8a7a3ae,ingress_cluster,place,-67.7,-1867.8,29.9,,,,,provisional partition view; rst_n synchronizer placed mid-band; shift hold -2403.8 ps on an inferred gating check at the cfg_clk mux
top_place_reset_region,8a7a3ae,ingress_cluster,place,-87.2,-1978.1,35.6,,,,,reset synchronizer held in the southwest corner; newer RTL; route SRAM to read stage paths worst; shift report not run
top_place_short_row,8a7a3ae,ingress_cluster,place,-40.5,-748.3,37.2,,,85248,11095,route SRAM row shortened to 414 um; shift hold -2.2 ps on cfg_rst_n removal; 61.0% utilization
top_place_scan_budget,8a7a3ae,ingress_cluster,place,-116.3,-3634.5,33.9,,,,,newer RTL with the parity split between read and compare stages; func scan_out budget of 64 ps across the row; shift rst_n under 1000 ps input delay
top_place_provisional,f054691,ingress_cluster,place,18.5,0.0,42.9,,,85667,11160,scan ports four core cycles outside shift; shift WNS 583.6 ps; SLVT 9.7%; 61.0% utilization; provisional partition view
top_early_netlist,8a7a3ae,ingress_cluster,synth,,,,,,70622,,early sign-off on the netlist; constrained 15 of 19 and sdc 19 of 29 before the port and clock-port fixes
top_early_place,8a7a3ae,ingress_cluster,place,,,,,,85667,,early sign-off on the placed DEF; all but the partition derate pass; provisional partition view counts as typical only
top_check_rotated,8a7a3ae,ingress_cluster,floorplan,,,,,,,,floorplan check on a DEF with u_route_w1_b2 turned to R180; two items fail and it exits 1
port_route_strip,8a7a3ae,ingress_port,route,,,,25.6%,,,,lane strip of all lane cells: global routing overflow; route not reached
port_route_capture_strip,8a7a3ae,ingress_port,route,-115.1,-617.4,-143.9,0.0%,0,,10852,strip of capture registers only; chains end at the north edge; capture registers on the common rx tree
port_route_capture_branch,8a7a3ae,ingress_port,route,-10.7,-18.5,29.9,0.0%,0,54879,11137,capture registers on their own rx branch; chains end at the south edge; shift hold -169.1 ps; 66% utilization
port_route_rtl_update,8a7a3ae,ingress_port,route,9.7,0.0,32.1,0.0%,0,54542,11012,same flow on the RTL after its pipelining changes; place WNS 11.3 ps; shift hold -210.0 ps; views and GDS written
port_route_no_floorplan_repair,8a7a3ae,ingress_port,route,22.2,0.0,25.6,0.0%,0,54567,11046,floorplan removes synthesis buffers instead of its repair; barred xp cells 7650 to 0 at the floorplan and 2928 after placement; shift hold -197.3 ps
top_place_partition_views,f054691,ingress_cluster,place,-108.8,-8075.2,34.0,,,,,partition's own views and 190.62 um outline; core widened to 888.19 x 403.92 um; scan_in reaches rx_clk scan flops inside the partitions
top_place_scan_bound,f054691,ingress_cluster,place,-71.6,-2199.6,32.8,,,,,scan ports bounded by set_max_delay outside shift; worst a straggling sl2vl pipe flop into u_port0 and the route SRAM read stage
top_place_settings_regions,f054691,ingress_cluster,place,-1052.6,-138628.5,28.3,,,,,regions for the settings pipes under the partitions kept the lookup engine out of the middle band; reverted
top_place_table_ready,f054691,ingress_cluster,place,-687.3,-289463.3,29.0,,,144079,18180,RTL with table_ready into every credit_init register in one cycle; repair grew the top to 144079 cells and 48% SLVT
top_place_final,8a7a3ae,ingress_cluster,place,-18.7,-190.6,16.9,,,113007,14076,last RTL on the partition's own views; shift WNS 551.2 ps; SLVT 14.7%; 61.8% utilization; 23 failing endpoints (17 in the lookup engine)
top_early_partition_views,f054691,ingress_cluster,place,,,,,,113007,,early sign-off on the last placement with the partition's own views; only the partition derate fails
top_scan_port_net,a4b2735,ingress_cluster,place,-486.8,-67862.1,22.5,,,,,top flops swapped and stitched; chains started behind the synthesis buffers at scan_out; scan_en timed over one core period; stopped in the tree stage
top_scan_partition_pin,a4b2735,ingress_cluster,place,-258.2,-9488.3,23.8,,,,,chains start at the partition pin and its synthesis buffers are dropped; scan_en bounded to half the scan period
top_cts_first_trunk,a4b2735,ingress_cluster,cts,-427.0,-469208.2,-652.9,,,,,eight LVT trunk buffers to the sink centre; SS insertion 906 to 1269 ps at the top's flops and 1429 to 1707 ps at cfg_clk flops; 26845 hold buffers; shift hold -509.5 ps
top_cts_clock_gates,a4b2735,ingress_cluster,cts,-363.3,-442458.7,-2.9,,,,225844,RTL with 1097 clock gates; first trunk buffer at the mux; spread 339.6 ps across both levels; shift hold -479.5 ps; global route overflow 1746 tracks at the SRAM seam; stopped
port_synth_rx_gating,a4b2735,ingress_port,synth,,,,,,37681,7900.4,kit-cell rx clock mux and FIFO crossing bound written by clock; 2599 clock gates for 15261 bits against 1675 for 9717; 47750 cells and 8539.1 um2 before
port_route_shift_ports,a4b2735,ingress_port,route,15.3,0.0,30.3,,,,,lane inputs and rx_rst_n at 2500 ps in shift; M5 clock wires and BUFx12f/BUFx8 LVT tree; shift hold -152.5 ps on scan steps from the core tree to the rx tree
port_route_scan_clock,a4b2735,ingress_port,route,17.3,0.0,28.8,,,,,scan_clk in the flow after the tree; 6944 hold buffers; shift hold -201.1 ps where SI endpoints keep func setup
port_route_rx_first,a4b2735,ingress_port,route,7.8,0.0,36.1,,0,,10660,rx clock gates; rx flops first in each chain; shift hold -187.8 ps at the four steps from scan_in
port_route_scan_ports,a4b2735,ingress_port,route,18.9,0.0,37.2,,0,,10666,scan ports on scan_clk in the flow; shift hold -140.6 ps at the same four endpoints
port_route_scan_in_setup,a4b2735,ingress_port,route,-505.5,-1765.9,33.5,,,,,setup from scan_in to the rx flops left out of the flow; func misses at those four SI endpoints; reverted
port_route_rx_last,a4b2735,ingress_port,route,13.6,0.0,30.0,,0,,10638,rx flops last in each chain; shift WNS 2356.9 ps and hold 30.0 ps as read on the propagated tree
port_route_clock_slvt,a4b2735,ingress_port,route,7.4,0.0,33.7,,0,50812,10628,SLVT BUFx12f/BUFx8 tree; core_clk insertion 174.0-229.6 ps SS and 107.3-146.9 ps FF; shift WNS 2361.7 ps and hold 33.7 ps; SLVT 7.7%; no unconnected supply pin
port_place_depth4,a4b2735,ingress_port,place,11.8,,8.7,,,34744,7686,DESKEW_DEPTH 4 in a trial copy; synthesis 31479 cells; die 142.83 um high
port_place_depth8,a4b2735,ingress_port,place,11.2,,8.7,,,37289,8253,DESKEW_DEPTH 8 in a trial copy; synthesis 34010 cells; nearest 37000 placed
port_place_depth9,a4b2735,ingress_port,place,13.0,,9.9,,,37390,8361,DESKEW_DEPTH 9 in a trial copy; synthesis 33741 cells
port_place_depth18,a4b2735,ingress_port,place,23.8,,10.1,,,41497,9542,DESKEW_DEPTH 18 as committed; synthesis 37681 cells; die 176.04 um high
port_early_budgets,a4b2735,ingress_port,place,,,,,,41497,,early sign-off with the partition's own port budgets; lock placement exceptions constrained sdc pass; SIGNOFF PARTIAL
top_route_first,a4b2735,ingress_cluster,route,-287.6,-276999.4,4.5,1252 tracks,7,162771,227962,route SRAM row 4.32 um above the packet SRAMs; divider on the trunk tap; 35783 hold buffers; shift hold -423.0 ps at the AXI outputs; M4 spacing where route SRAM pairs abut; GDS written with the partition's GDS
top_route_outline_clock,d67fbb5,ingress_cluster,route,-107.4,-82533.1,-287.1,289 tracks,0,150593,200080,new outline 810.4 x 395.0 um core and 64.5 um band; route SRAM pairs 1.08 um apart; SLVT trunk and partition H-tree; tree slew aim 70 ps; SS insertion to 748.3 ps; hold miss at the scan divider only; partition views of 23:46
top_route_band_density,d67fbb5,ingress_cluster,cts,-150.3,-101352.4,3.2,466 tracks,,,,45% density limits in the band and route SRAM channels and 6.48 um seam; placement WNS -153.6 ps; divider out of the chains; shift hold -91.6 ps; stopped in detailed routing; reverted
top_route_divider_lead,d67fbb5,ingress_cluster,route,-148.8,-96888.2,-12.3,527 tracks,0,158441,200880,layout left in the build; partition views of 00:08; divider plain and two trunk stages ahead of the tap; H-tree buffers joined to the supplies; SS insertion to 824.3 ps and spread 296.5 ps; cfg_clk to 745.7 ps; shift hold -59.4 ps; 31389 hold buffers
signoff_ingress_port,d81c137,ingress_port,signoff,20.5,0.0,10.8,0,0,45659,9131,whole sign-off at depth 8: 25 checks pass; gatesim fails in small_packets (delay FIFO overflow); IR 0.68%; utilization 67.6%
signoff_ingress_cluster_timing,d81c137,ingress_cluster,signoff,-160.3,-47300.0,-8.4,,0,158441,200880,slack and electrical groups alone on the first routed top; worst paths partition scan_out into top scan flops in func; 11 clock pins over 320 ps slew
top_route_skid_settings,b13d1d4,ingress_cluster,route,-49.1,-15014.4,3.3,285 tracks,0,,200324,one-hot skid buffers and three-stage settings pipes; SRAMs on sibling buffers of the nearest leaf; shift hold -139.0 ps from the cfg_clk registers; egress handshakes and a route SRAM read worst
top_place_skid_held,29780d4,ingress_cluster,place,-79.9,-16909.9,21.6,,,,,pin-side skid buffers held in the packet SRAM channels by a region; half-perimeter wire 2290159 um
top_place_two_skids,29780d4,ingress_cluster,place,-29.8,-157.4,21.8,,,,197116,two skid buffers on each egress pair left free; half-perimeter wire 1683869 um; worst the pin-side read skid buffer of port 3 and the eastern reset registers
signoff_ingress_port_lockups,e460eeb,ingress_port,signoff,45.4,0.0,11.4,0,0,45959,9143,whole sign-off with the F10 fix and chains ending on a core flop and lockup latches: 25 checks pass; gatesim passes (pending row to remove) and two recorded figures moved
top_route_port_clocks,e460eeb,ingress_cluster,route,-131.5,-58396.4,16.7,,0,,,port register clock balance (2718 registers and 59 delay cells); pin-side skid buffers 192 um from their pins after the SDC moved the placement; shift hold -20.9 ps
top_place_skid_foot,4854dd0,ingress_cluster,place,-145.4,-735.5,19.8,,,,196641,pin-side skid buffers held at the foot of the packet SRAM channels; port 7's credit and channel reset registers one hop from the southwest corner
top_place_reset_centre,6ad086d,ingress_cluster,place,9.5,0.0,20.6,,,,196591,core reset synchronizer held at the centre of the band and pin-side skid buffers at the channels' foot; half-perimeter wire 1727063 um
signoff_ingress_port_bounded,4854dd0,ingress_port,signoff,28.0,0.0,10.0,0,0,45961,9150,whole sign-off with the lockup steps bounded: 26 of 27 checks pass; record fails on moved figures only
signoff_ingress_cluster_whole,6ad086d,ingress_cluster,signoff,-143.0,,-15.8,265 tracks,0,161999,201307,first whole sign-off of the top: setup misses on 1151 egress port inputs; hold short on 2 endpoints in func at FF and 2 in shift at SS; IR 1.27% and 1.38%; DRC routing power pass; gate-level runs fail on partition RTL assertions from random starts; LVS passes; 83 clock pins over 60 ps of slew at TT; SIGNOFF FAIL with 23 checks passed
top_route_hold_on_global_route,2bef0f0,ingress_cluster,route,-128.3,-112158.6,-81.6,,0,,,trial hook on 2bef0f0 not committed: hold repair after the tree on global-route parasitics; 25518 hold buffers; sign-off slack group setup -135.1 ps on 2866 endpoints and hold -119.7 ps at FF on 751; reverted
signoff_ingress_port_pass,2bef0f0,ingress_port,signoff,26.4,0.0,11.4,0,0,,9158,whole sign-off: SIGNOFF PASS with 26 checks; lane start and marker pins amid the data bits; assertions armed at the first reset; IR 0.46%
top_gatesim_armed,de2d3cd,ingress_cluster,signoff,,,,,,,,gatesim check alone on the top layout routed at 6ad086d with the partition's assertions armed at the first reset: 25 of 25 items pass
top_route_egress_budget,536ac90,ingress_cluster,route,-43.3,-4581.9,-65.7,,0,,199656,egress inputs timed at 420 ps in the flow mode and balance cells of eight registers; 14681 hold buffers; sign-off slack group: setup -41.4 ps on 112 endpoints and hold -58.6 ps at FF on 741 egress endpoints
top_cts_distribution_t0,2057444,ingress_cluster,cts,-32.7,-128.4,-114.8,,,,,tree stage of the hook as it stood on a fresh placement; 16016 hold buffers; flow estimate at SS: partition pins 537.4 to 539.9 ps and latest sink 783.3 ps with 101.5 ps of spread
top_cts_distribution_t1,2057444,ingress_cluster,cts,-31.9,-438.6,-127.4,,,,,trial hook not committed: even trunk steps of 105 um; three-level drop; BUFx12f SRAM buffers; tree held to BUFx12f and BUFx8; latest sink 784.8 ps at SS by the flow estimate
top_cts_distribution_t2,2057444,ingress_cluster,cts,-40.3,-1740.7,-88.0,,,,,trial hook not committed: four taps under the drop's leaves for the top in quarters; latest sink 820.4 ps and spread 125.6 ps at SS by the flow estimate; first run stopped on a variable name clash
top_cts_distribution_t3,1320c9a,ingress_cluster,cts,-17.6,-17.6,-104.4,,,,,three-level drop and SRAM buffers beside their pins; 15378 hold buffers; flow estimate at SS: partition pins 537.5 to 539.6 ps and latest sink 758.9 ps with 85.0 ps of spread; cfg_clk up to 797.4 ps
top_cts_distribution_t4,1320c9a,ingress_cluster,cts,-37.1,-282.1,-99.3,,,,,trial with trunk steps of at most 150 um not kept: partition pins 545.1 to 547.2 ps and latest sink 766.5 ps at SS by the flow estimate; cfg_clk up to 810.2 ps
signoff_ingress_port_shift_clock,c07b33a,ingress_port,signoff,35.0,0.0,11.3,0,0,45997,9148,whole sign-off: SIGNOFF PASS with 27 checks; rx clock mux on core_clk in shift; mutants 100% and 100%; IR 0.47%
top_s4a,a897548,ingress_cluster,route,-83.5,-18188.8,-131.8,,0,,,registered egress pins with reset lines and skid strips; shift hold -131.8 ps on AXI inputs; cfg_clk registers up to 994.9 ps by the flow estimate
top_s4b,5daa3d4,ingress_cluster,route,-97.3,-11790.3,-72.2,,0,,,divider output joined to its inverter; slew repair still put three buffers before the inverter (295 ps at SS)
top_s4d,1288fce,ingress_cluster,route,-46.0,-5242.8,-239.1,,0,,,clock plan merged and the divider given its own inverter; sign-off slack group: setup -42.8 ps on 125 endpoints; hold -6.0 ps at FF; shift hold -218.0 ps on AXI inputs
top_s4e,b6a97e9,ingress_cluster,route,-79.9,-24507.7,-13.4,,0,,,port balance against the tree mean and repair kept off the scan line; extracted -76.4 ps on 905 endpoints; taken back; 16935 hold buffers
top_s4g,569b8a8,ingress_cluster,route,-43.9,-5657.7,-13.8,,0,165864,,port balance against the port registers' mean again; ECO stage: extracted -37.8 ps on 245 endpoints and hold -3.2 ps before it; 2 pads off and 1 on; 32449 hold buffers
signoff_ingress_cluster_registered_egress,569b8a8,ingress_cluster,signoff,-38.2,-2494.0,-18.5,,,165864,,whole sign-off stopped after 1162 s without a verdict: 16 checks passed and slack open; hold -1.7 ps at FF func and -18.5 ps at FF shift; IR 1.30% on VDD
top_s5a,4c9b1ad,ingress_cluster,route,-198.5,-65000.7,30.4,,,,,trial not committed: partition-side skid buffers held in their strips again and capture feeds walked up the tree; lookup registers 110 ps apart after routing; ECO extraction -136.6 ps on 1075 endpoints
top_s5b,4c9b1ad,ingress_cluster,route,-76.2,-18564.2,28.2,,,,,trial not committed: capture feeds within 90 um; ECO extraction -76.8 ps on 456 endpoints; stopped in the ECO
top_s5c,4c9b1ad,ingress_cluster,route,-89.5,-18103.4,38.6,,,,,trial not committed: head buffer beside the feed and chains in equal bands; sign-off slack: setup -55.8 ps on 274 and hold -2.5 ps at FF on 4
top_s5d,4c9b1ad,ingress_cluster,route,-88.4,-16096.3,21.7,,,,,trial not committed: tree held from repair and cfg_clk mux beside its trunk stage; ECO extraction -53.2 ps on 197 endpoints; lookup registers 114 ps apart after routing
top_s5f,4c9b1ad,ingress_cluster,route,-128.9,-33712.1,20.1,,,,,trial not committed: every tree net held to M4 and M5; registers up to 265 ps apart and global route overflowing
top_s5g,4c9b1ad,ingress_cluster,route,-48.5,-6500.9,33.3,,0,,,trial before 1798738: placement of 569b8a8 with capture offset and tree held from repair and shift ECO; ECO extraction -32.9 ps on 54; sign-off slack: setup -33.6 ps on 37 and hold met in func and shift
top_s5h,4c9b1ad,ingress_cluster,route,,,,,,,,trial not committed: top_s5g with the skid groups and the new chain order; ECO extraction -61.6 ps on 255 endpoints
top_s5j,4c9b1ad,ingress_cluster,route,-48.5,-6500.9,33.3,,,,,trial not committed: top_s5g with a routed-timing repair in the ECO; -32.5 ps on 76 after it and 18772 hold buffers more; taken out
top_s5i,4c9b1ad,ingress_cluster,cts,,,,,,,,trial not committed: top_s5g with the chains in equal bands; stopped in the tree step where the first capture register of port 1 hung off the mapped tree
top_s5l,4c9b1ad,ingress_cluster,route,-123.8,-18455.1,21.6,,,,,trial not committed: top_s5g with the partition drop two trunk stages ahead of the tap; settings into the partitions -82 ps; ECO extraction -52.5 ps on 176 endpoints
top_s5k,1798738,ingress_cluster,final,-48.5,-6500.9,33.3,,0,,,committed state of top_s5g; ECO extraction -32.9 ps on 54 endpoints; 29012 hold buffers; flat func setup -33.2 ps at SS and hold met in both modes
top_s6a,7b58711,ingress_cluster,final,,,,,0,,,trial not committed: ECO with repeater and hold-pad removal and SLVT swaps and later clocks on the routed database of top_s5k; ECO extraction -5.4 ps on 5 endpoints; sign-off slack -4.9 ps on 2 (u_lookup.eligible[5] and receive_prefix[439])
top_s6b,f49de34,ingress_cluster,final,,,,,0,,,timing ECO with setup recovery to 10 ps on the routed database of top_s5k; ECO extraction -2.0 ps on 1 endpoint and hold +5.7 ps; sign-off slack setup +5.0 ps and hold +3.0 ps
signoff_ingress_cluster_eco_setup,f49de34,ingress_cluster,signoff,5.0,0.0,3.0,,0,161449,21001,whole sign-off of top_s6b: SIGNOFF PASS with 29 checks; port skew 28.4 ps and clock-pin slew 49.5 ps at TT; IR 1.22% and 1.27%; mutants 96.7% and 95.0%
top_s7a,b57bb97,ingress_cluster,final,,,,,0,,,timing ECO with the two test muxes and the cfg_clk divider on SLVT and the capture branches on RVT on the routed database of f49de34; ECO extraction -2.3 ps on 1 endpoint and hold +2.1 ps; clock report core_clk 647.2 ps and skew 111.0 ps and cfg_clk 694.2 ps at SS; sign-off slack setup +4.8 ps and shift hold -2.2 ps at FF on u_config.ar_wait
top_s7b,b57bb97,ingress_cluster,final,,,,,0,,,trial not committed: top_s7a with the divider left on RVT; ECO extraction -2.9 ps on 1 endpoint and hold +1.0 ps; cfg_clk registers 70 ps later than in top_s7a
top_s7c,b57bb97,ingress_cluster,eco,,,,,,,,trial not committed: top_s7a with the top's scan flops stitched again in equal bands ahead of the tree; the tree builder built another tree (1058 nets below the tap against 790); ECO start -63.8 ps on 374 and hold -23.0 ps on 80; stopped
top_s7d,b57bb97,ingress_cluster,eco,,,,,,,,trial not committed: top_s7a with the equal-band stitch once the tree is built; same tree; ECO start -78.8 ps on 992 and -46.5 ps on 257 after round 1 in the lookup engine; stopped
top_s7e,d24fc7e,ingress_cluster,final,,,,,0,,,top_s7a with shift pads sized by their measured delay and none on the capture registers; ECO extraction -2.4 ps on 1 endpoint and hold +2.0 ps; 198 shift pads and no endpoint kept short
clean_d24fc7e,d24fc7e,ingress_port,signoff,35.0,0.0,11.3,,0,45997,9148,make signoff on a clean checkout with an empty build: partition SIGNOFF PASS with 26 checks; same figures as its earlier runs
clean_d24fc7e,d24fc7e,ingress_cluster,signoff,4.6,0.0,0.9,188,0,161286,20992,make signoff on a clean checkout with an empty build: top SIGNOFF FAIL on gatesim alone (final netlist from the second random start; assertion in port 2's queue at 2.0 ns during reset) with 27 checks passed; own scripts PASS (core_clk 646.5 ps and skew 111.0 ps and cfg_clk 693.9 ps at SS); scan check fails on chain balance; hand-off views read back PASS
arm_top,dae64cb,ingress_cluster,signoff,,,,,,,,signoff run --only bench coverage mutants gatesim on the netlists of d24fc7e with the RTL checks armed after four low reset edges: every gate-level run passes on both netlists; mutants 96.7% and 95.0%; the stale gatesim pending row was the only failing item and is removed
arm_port,dae64cb,ingress_port,signoff,,,,,,,,signoff run --only bench coverage mutants gatesim with the RTL checks armed after four low reset edges: bench and coverage pass; mutants 30 of 30 and 20 of 20 caught; every gate-level run passes on both netlists
port_dae64cb,dae64cb,ingress_port,signoff,35.0,0.0,11.3,,0,45997,9148,whole sign-off of the partition with the RTL checks armed after four low reset edges: SIGNOFF PASS with 27 checks (lock among them); same figures as before
top_dae64cb,dae64cb,ingress_cluster,signoff,4.6,0.0,0.9,188,0,161286,20992,whole sign-off of the top at 7818d84 with the RTL checks armed after four low reset edges: SIGNOFF PASS with 29 checks (lock and gatesim among them); figures equal to clean_d24fc7e
check_s8_port,4fd7cdb,ingress_port,check,30.1,,27.1,,0,,,integration check on the extraction of the routed layout in place of the global-route estimate; shift setup 1942.4 ps; no unconstrained endpoint; record top_route_check_extraction
check_s8_top,4fd7cdb,ingress_cluster,check,-12.5,,31.6,,0,,,integration check on the extraction (func setup -43.6 to -12.5 ps; sign-off +4.6 ps) and shift timed on the partition's shift views (unconstrained endpoints in shift 2101 to 5; shift hold 29.2 ps); record top_route_check_extraction
clean_4fd7cdb,4fd7cdb,ingress_port,signoff,35.0,0.0,11.3,,0,45997,9148,make signoff on a clean checkout with an empty build (2 h 31 min): partition SIGNOFF PASS with 26 checks (lock not applicable outside the checkout); same figures as clean_d24fc7e
clean_4fd7cdb,4fd7cdb,ingress_cluster,signoff,4.6,0.0,0.9,188,0,161286,20992,make signoff on a clean checkout with an empty build: top SIGNOFF PASS with 28 checks (gatesim among them; lock not applicable outside the checkout); equivalence of both levels and own scripts PASS with the figures of clean_d24fc7e; hand-off views read back PASS; ends signoff: FAIL sim-checks on the scan chains' balance alone
release_top,d12fbcb,ingress_cluster,signoff,4.6,0.0,0.9,188,0,161286,20992,signoff run --release on the top in the checkout (layouts of release 1.2): SIGNOFF PASS with 30 checks; the record check compares 17 figures with runs/signoff.csv and passes
release_port,fa394d6,ingress_port,signoff,35.0,0.0,11.3,,0,45997,9148,signoff run --release on the partition in the checkout (layout of release 1.2): SIGNOFF PASS with 28 checks; the record check compares 17 figures with runs/signoff.csv and passes
port_s9a,aa230b5,ingress_port,signoff,18.1,0.0,12.0,,0,,,partition at the RTL repairs (fourth deskew crossing entry and LVer check) with its outline derived again from synthesis (92.016 x 155.25 um): whole sign-off fails goals alone (die_area_um2 14285 over 14100); record port_outline_freeze
port_s9b,761ea44,ingress_port,signoff,23.7,0.0,12.0,,0,47092,9309,outline of RTL freeze kept: whole sign-off SIGNOFF PASS with 27 checks (lock among them) after a first run that failed design on two bench references inside the design; record port_outline_freeze
top_s9a,d2b856b,ingress_cluster,route,-47.9,-6748.8,19.6,,0,,,cfg_clk_out from the cfg_clk leaf nearest its port buffer: its pin driver 107 ps after the cfg_clk registers' mean (821.9 against 714.5 ps at SS); ECO left the AXI inputs unpadded for shift hold; record top_route_axi_reset_repair
top_s9b,d2b856b,ingress_cluster,signoff,-19.8,,-61.2,,0,,,cfg_clk_out port buffer climbing the tree to the registers' mean; signoff --only slack (run top_slack1): setup missed on the settings reset into SL2VL and hold on 25 egress capture registers and 40 AXI inputs in shift; record top_route_axi_reset_repair
top_s9c,32080c2,ingress_cluster,eco,-38.9,,,,,,,settings reset taken into cfg_clk and faster capture pads on a partition 2.16 um taller than at RTL freeze: ECO ends at -38.9 ps on the lookup compare; not signed off
top_s9d,761ea44,ingress_cluster,signoff,-31.8,-900.5,-6.2,208,0,,,partition at its outline of RTL freeze and up to eight shift pads; signoff --only slack (run top_slack3): 76 lookup endpoints miss setup; record top_route_axi_reset_repair
top_s9e,0302948,ingress_cluster,signoff,-5.4,-18.9,-66.7,,0,,,SETUP_SLACK_MARGIN 20 on the placement of top_s9d: ECO ends at -7.7 ps on 10 ends; signoff --only slack (run top_slack4): 5 egress capture setups and the AXI inputs' shift hold (interface reset still on the core_clk chain) miss; record top_route_axi_reset_repair
top_s9f,46b18e3,ingress_cluster,signoff,-5.7,-9.8,0.9,,0,,,handshake registers reset from the cfg_clk copy of the settings reset: every hold met; signoff --only slack (run top_slack5): two event counter registers fed from partition 0 miss setup by 5.7 and 4.1 ps; record top_route_axi_reset_repair
check_s9_port,c035a23,ingress_port,check,19.6,,30.2,,0,,,integration check of the routed partition on its extraction; no unconstrained endpoint
check_s9_top,c035a23,ingress_cluster,check,3.0,,5.9,,0,,,integration check of the top of top_s9i on its extraction: func setup +3.0 ps (top_s9f read -3.2 ps on egress input eg0_rd_valid; that row of signoff/pending is gone); 12 unconstrained endpoints in func and 5 in shift; each listed in signoff/pending and held to its figure by check_flow.py
top_s9h,6ef5f99,ingress_cluster,signoff,-0.6,-0.6,,210,0,,,ECO clocks later registers below 20 ps of setup (event counters fed from partition 0 among them): whole sign-off stopped after two failures (setup -0.56 ps at the egress capture register u_channel0 capture_valid; axi_awvalid without a port buffer); record top_route_axi_reset_repair
scripts_s9i,c035a23,ingress_cluster,signoff,4.8,0.0,6.9,,,,,project's own scripts on the final layouts: flat timing SLVT share and utilization pass; clock script fails on core_clk skew 120.6 ps against 120 ps; lane script fails on lane 0 of ports 3 to 7 (46.6 to 47.3 ps against 40 ps); equivalence of both levels and hand-off read-back pass; scan check fails on chain balance (3998 to 4874 flops)
top_s9i,c035a23,ingress_cluster,signoff,3.1,0.0,2.1,210,0,,,whole sign-off of the layouts of c035a23 (signoff run -j 10 --record in the checkout): 23 checks passed and none failed when the session stopped with clocks sdc constrained exceptions levels goals and record still running; no verdict; record top_route_axi_reset_repair
top_s10a,7764fb2,ingress_cluster,signoff,2.8,0.0,1.3,190,0,,21138,lane flag port buffers BUFx3 SLVT and capture offset 60 ps; top laid out again from the tree stage; ECO ends at setup +1.0 ps hold +2.9 ps; whole sign-off (signoff run -j 10 --record in the checkout): SIGNOFF FAIL on clocks alone (port_skew at TT 33.7 ps and FF 38.3 ps against 32 ps on gated egress output registers behind clock gates that the ECO could not move); 28 checks passed; record top_route_lane_flags_capture_offset
top_slack6,7764fb2,ingress_cluster,signoff,2.8,0.0,1.3,,,,,signoff run --only slack electrical on the layouts of top_s10a: PASS; setup +2.78 ps at SS; hold +1.27 ps (shift FF)
scripts_s10a,7764fb2,ingress_cluster,signoff,2.2,0.0,3.7,,,,,project's own scripts on the layouts of top_s10a: flat timing clocks lanes SLVT share and utilization pass; core_clk skew 110.4 ps insertion 643.5 ps; every lane 26.7 ps or less and every port 27.4 ps or less; equivalence of the top and hand-off read-back pass; scan check fails on chain balance alone (3998 to 4874 flops); xprop passes
check_s10_top,7764fb2,ingress_cluster,check,-1.4,,12.0,190,0,,,integration check of the routed top of top_s10a on its own extraction: func setup -1.4 ps at egress capture register u_channel0 capture_data[5] which sign-off reads met; listed as row flow_ingress_cluster_setup; 12 unconstrained endpoints in func and 5 in shift as listed
top_s10b,7764fb2,ingress_cluster,eco,0.8,,2.9,190,,,,trial not kept: the ECO moved the clock gates of late port registers up the tree and took registers from 22 ps at SS (145 moves); the leaf above the channel 0 gates took 27 loads and a gate behind it came 49.4 ps after the port registers mean at FF; the ECO was run again on the committed scripts; record top_route_lane_flags_capture_offset
top_s10c,59024f8,ingress_cluster,eco,0.8,,2.9,190,,,,trial not kept: the late clock gates under each leaf took a sibling buffer of their own under the leaf parent (ECO_PORT_LATE 26; three leaves ten gates); latest port register 38.0 ps after the mean at FF on the ECO extraction against 36.4 ps for top_s10a; record top_route_lane_flags_capture_offset
top_s11x,c836399,ingress_cluster,eco,-2.1,,-2.4,,,,,first run of the late port register step judged at SS and FF (the ECO of c836399 without its padding of ends behind moved clocks): 73 registers moved and the buffers ahead of two clock gates lifted; hold -2.4 ps on three ends on the ECO extraction; not kept; record top_route_port_skew_fast_corner
top_slack7,c836399,ingress_cluster,signoff,,,-3.2,,,,,signoff run --only slack electrical clocks on the layouts of top_s11x: electrical PASS; slack FAIL on hold at FF in func and shift (-3.16 ps at u_channel0 u_desc_skid spare[15]/SI from spare[8]; three ends -7.6 ps in all); stopped before clocks ended; record top_route_port_skew_fast_corner
top_slack8,c836399,ingress_cluster,signoff,1.0,0.0,0.3,,,,,signoff run --only slack electrical clocks on the layouts of top_s11a: slack and electrical PASS; setup +1.04 ps at SS; hold +2.4 ps (func FF) and +0.26 ps (shift FF); stopped before clocks ended so that the whole sign-off could start
top_s11a,c836399,ingress_cluster,signoff,1.0,0.0,0.3,214,0,165846,21138,both levels laid out again from an empty build folder at c836399; ECO ends at setup -2.1 ps hold +1.2 ps; whole sign-off (signoff run -j 10 --record): SIGNOFF FAIL with 27 checks passed; levels fails (the partition GDS is new and no partition run had judged it) and clocks is open (port_skew 33.1 ps at SS 36.2 ps at TT and 39.3 ps at FF against 32 ps in channel 0); record top_route_port_skew_fast_corner
check_s11a,c836399,ingress_cluster,check,-1.4,,6.5,214,0,,,make ci-checks on the layouts of top_s11a: both levels pass; the top's own extraction reads func setup -1.4 ps at output port eg4_rdata[138] from u_channel4 eg_rdata[138] which sign-off reads met; listed as row flow_ingress_cluster_setup; 12 unconstrained endpoints in func and 5 in shift as listed
scripts_s11a,c836399,ingress_cluster,signoff,1.1,0.0,1.6,,,165846,,project's own scripts on the layouts of top_s11a: make signoff-scripts PASS; flat func setup +1.12 ps hold +2.32 ps (FF); shift hold +1.63 ps (FF); core_clk skew 110.4 ps insertion 643.5 ps; every lane 26.7 ps or less; SLVT 20.2% of the top and 12.2% of the cluster; utilization 68.3% and 63.0%; equivalence of the top PASS; scan check fails on chain balance alone (3998 to 4874 flops); xprop PASS; hand-off views read back PASS
top_slack9,565b525,ingress_cluster,signoff,-1.8,-1.8,0.7,,,,,signoff run --only slack electrical on the layouts of top_s11b: electrical PASS; slack FAIL on setup -1.79 ps at SS at u_channel1 u_desc_pin_skid ready_capture from eg1_desc_ready (hold +14.5 ps at FF there); record top_route_port_skew_fast_corner
top_s11b,565b525,ingress_cluster,eco,-2.2,,1.2,214,,,,ECO and final again on the routed database of top_s11a: port registers of a leaf moved together (115 in 19 leaves; 18 leaf buffers taken off) with the fast scale fitted to sign-off (1.155) and a second pass after routing; session estimate of the latest port register 30.9 ps at FF; record top_route_port_skew_fast_corner
port_s11a,c836399,ingress_port,signoff,23.7,0.0,12.0,,0,47092,9309,whole sign-off of the partition laid out again at c836399 (signoff run -j 8 --record): SIGNOFF PASS with 27 checks; IR drop 0.55%; lines and branches 100%; mutants 29 of 30 (survivor: no_buffer drop event stuck at 0) and 20 of 20; record top_route_port_skew_fast_corner
top_slack10,67ca0ab,ingress_cluster,signoff,4.6,0.0,0.7,,,,,signoff run --only slack electrical on the layouts of top_s11c: PASS; setup +4.56 ps at SS; hold +0.67 ps at FF
scripts_s11b,67ca0ab,ingress_cluster,signoff,7.0,0.0,1.2,,,165830,,project's own scripts on the layouts of top_s11c: make signoff-scripts PASS; flat func setup +6.97 ps hold +2.43 ps (FF); shift hold +1.23 ps (FF); core_clk skew 110.4 ps insertion 643.5 ps; every lane 26.7 ps or less; SLVT 20.2% of the top and 12.2% of the cluster; utilization 68.3% and 63.0%; equivalence of the top PASS; scan check fails on chain balance alone (3998 to 4874 flops); xprop PASS
check_s11_top,67ca0ab,ingress_cluster,check,-0.8,,7.2,214,0,,,make ci-checks on the layouts of top_s11c: both levels pass; the top's own extraction reads func setup -0.8 ps at output port eg4_rdata[138] from u_channel4 eg_rdata[138] which sign-off reads met (row flow_ingress_cluster_setup); shift hold +0.1 ps; 12 unconstrained endpoints in func and 5 in shift as listed
top_s11c,67ca0ab,ingress_cluster,signoff,4.6,0.0,0.7,214,0,165830,21134,ECO and final again with the last capture trim swapping the nearest pad up the chain not yet on SLVT (11 pads; ECO ends at setup +3.7 ps hold +1.2 ps); whole sign-off (signoff run -j 10 --record): SIGNOFF FAIL on one item with 28 checks passed; clocks meets every limit (port_skew 23.6 ps at SS 26.1 ps at TT and 31.1 ps at FF against 32 ps) and fails only its pending row for port skew which nothing failed under; the row is taken out and no whole run has been made since; record top_route_port_skew_fast_corner
port_s12a,8e73f2a,ingress_port,signoff,23.7,0.0,12.0,,0,47092,9309,whole sign-off of the partition (signoff run -j 12 --record) with reset_rx counting the drops of a fixed set of packets sent while credit_init is 1 and the partition's bench list equal to the top's: SIGNOFF PASS with 27 checks; IR drop 0.55%; lines 100% of 598 and branches 100% of 263; mutants 30 of 30 (the no_buffer survivor of port_s11a caught by reset_rx) and 20 of 20; record signoff_bench_credit_init_drops
top_s12a,8e73f2a,ingress_cluster,signoff,4.6,0.0,0.7,214,0,165830,21134,whole sign-off of the top on the layouts of 67ca0ab (signoff run -j 12 --record) after port_s12a and without the stale pending row for port skew: SIGNOFF PASS with 29 checks; port skew 23.6 ps at SS 26.1 ps at TT and 31.1 ps at FF against 32 ps; setup +4.56 ps; hold +0.67 ps (func FF) and +0.98 ps (shift FF); IR drop 1.17%; 425.6 mW; mutants 29 of 30 and 19 of 20 (design review rows M1 and M3); levels reads port_s12a as PASS; record signoff_bench_credit_init_drops
