# Port partition constraints

# Times are in ps and loads in fF, the units of the ASAP7 libraries.
# Sign-off reads this file once for each mode (SIGNOFF_MODE func or shift). The
# implementation flow reads it without a mode and gets func timing with scan_en
# left free, so that shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set shift [expr {$mode eq "shift"}]

# Once the tree is built, the flow times both modes' clocks together. In
# shift the scan clock reaches the rx root through the rx clock mux and the
# core registers through the core tree, so only this shows the flow the shift
# hold between the trees.
set both_modes [expr {$mode eq "flow" && [info exists ::clock_tree_built]}]

# Views for the top are written without driving cells, or every arc carries
# the driver's delay and the top sees too much hold margin.
set views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

source /opt/signoff/sdc.tcl

# core_clk
if {!$shift} {
    create_clock -name core_clk -period 640 [get_ports core_clk]
    set_clock_uncertainty -setup 20 [get_clocks core_clk]
    set_clock_uncertainty -hold 10 [get_clocks core_clk]
}

# rx_clk
if {!$shift} {
    create_clock -name rx_clk -period 1280 [get_ports rx_clk]
    set_clock_uncertainty -setup 35 [get_clocks rx_clk]
    set_clock_uncertainty -hold 10 [get_clocks rx_clk]

    # Stop core_clk at both pins of the rx clock mux that take the test clock.
    # test_mode holds the mux on rx_clk in func mode, but the consensus term
    # leaves one arc open to the timer, and the flow frees test_mode once the
    # tree is built. Either would clock the rx registers from core_clk as well.
    set_clock_sense -stop_propagation -clocks [get_clocks core_clk] [get_pins {u_rx_clock_mux.u_mux/A2 u_rx_clock_mux.u_mux/C1}]
}

# scan_clk
# In shift mode the top puts scan_clk on the core_clk port. The rx clock mux
# takes its test clock from that port too, so the rx registers get scan_clk
# from core_clk and both trees start at one pin.
if {$shift} {
    create_clock -name scan_clk -period 5000 [get_ports core_clk]
    set_clock_uncertainty -setup 20 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}
if {$both_modes} {
    create_clock -name scan_clk -period 5000 -add [get_ports core_clk]
    set_clock_uncertainty -setup 20 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]

    # Time no path between the modes' clocks, which never run together
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk}]

    # Free the mux select, which the constraints of the earlier stages held at 0
    unset_case_analysis [get_ports test_mode]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode settings
# test_mode selects the rx clock root, and scan_en the scan path of every
# flop; both hold one value for a whole mode.
if {$shift} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$both_modes} {
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# An output drives a short top wire to the first repeater (about 20 um on M4
# or M5 and one buffer input).
if {!$views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Every core port but the lanes and credit return is a wire-only stage to or
# from a top register up to about 450 um away (225 ps of repeated wire at SS).
# Inputs give the top's clock-to-output (50 ps), the wire and 45 ps of skew
# between the levels. Outputs give the wire, the top's setup (30 ps) and the
# same skew. That leaves the partition 300 to 320 ps of the 640 ps period.
# Credit return leaves on the north edge right under the top's pins, so its
# budget is the specification's 256 ps plus 24 ps of port buffer and wire.
set core_input  320
set core_output 300
set credit_output 280
set scan_budget 2000
if {$shift} {
    set core [at_mean_arrival scan_clk]
} else {
    set core [at_mean_arrival core_clk]
}

# Lane interface
# The PCS launches each lane word on the falling edge of rx_clk, and the word
# is valid from 300 ps before to 300 ps after each rising edge. The budget is
# against the clock pin, so it takes the clock latency inside the partition.
# In shift mode the tester holds the lanes still and moves them only with a
# new pattern, half a shift period after the scan clock edge, so they get that
# delay. The lane budget above holds in func mode alone.
set static_input 2500
set lanes [get_ports {rx_lane_data[*] rx_lane_start[*] rx_lane_marker[*]}]
if {$shift} {
    set_input_delay {*}$core -max $static_input $lanes
    set_input_delay {*}$core -min $static_input $lanes
} else {
    set_input_delay -clock rx_clk -clock_fall -max 340 $lanes
    set_input_delay -clock rx_clk -clock_fall -min -340 $lanes
}

# Lookup interface
set_output_delay {*}$core -max $core_output [get_ports {lookup_req_*}]
set_output_delay {*}$core -min 0 [get_ports {lookup_req_*}]
set_input_delay {*}$core -max $core_input [get_ports {lookup_rsp_*}]
set_input_delay {*}$core -min 0 [get_ports {lookup_rsp_*}]

# Buffer interface
set_output_delay {*}$core -max $core_output [get_ports {buf_*}]
set_output_delay {*}$core -min 0 [get_ports {buf_*}]

# Egress interface
set egress_in [get_ports {eg_desc_ready eg_rd_valid eg_rd_cell[*] eg_rd_word[*] eg_rd_free}]
set egress_out [get_ports {eg_desc_valid eg_desc_cell[*] eg_desc_words[*] eg_desc_vl[*] eg_desc_port[*] eg_rd_ready}]
set_input_delay {*}$core -max $core_input $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max $core_output $egress_out
set_output_delay {*}$core -min 0 $egress_out

# Credit return
set_output_delay {*}$core -max $credit_output [get_ports {credit_*}]
set_output_delay {*}$core -min 0 [get_ports {credit_*}]

# Settings, statistics and reset
set_input_delay {*}$core -max $core_input [get_ports {cfg_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {cfg_* rst_n}]
set_output_delay {*}$core -max $core_output [get_ports {stat_event[*]}]
set_output_delay {*}$core -min 0 [get_ports {stat_event[*]}]

# Scan ports
# The chains run from the top's southwest corner, far from most partitions,
# so they get a large share of the 5 ns shift period.
if {$shift} {
    set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
    set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
} else {
    set_input_delay {*}$core -max $core_input [get_ports {scan_in[*]}]
    set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core -max $core_output [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
}

# Unused clock port
# Shift mode holds rx_clk still behind the rx clock mux. The mux is built
# with a consensus term, so a free port there would start a clock gating
# check against the selected clock.
if {$shift} {
    set_case_analysis 0 [get_ports rx_clk]

    # The tester holds rx_rst_n released through the shift and moves it only
    # with a new pattern, as it does the lanes.
    set_input_delay {*}$core -max $static_input [get_ports rx_rst_n]
    set_input_delay {*}$core -min $static_input [get_ports rx_rst_n]
}

if {$mode eq "flow"} {
    # Time scan_en as a core input over the whole period, so that the flow
    # builds its buffer tree and repairs the shift paths.
    set_input_delay {*}$core -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}
if {$both_modes} {
    # Give the scan ports their shift budget on the scan clock too
    set scan_core [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_core -max $scan_budget -add_delay [get_ports {scan_in[*]}]
    set_input_delay {*}$scan_core -min 0 -add_delay [get_ports {scan_in[*]}]
    set_output_delay {*}$scan_core -max $scan_budget -add_delay [get_ports {scan_out[*]}]
    set_output_delay {*}$scan_core -min 0 -add_delay [get_ports {scan_out[*]}]
}

# Clock crossings
# rx_clk and core_clk are asynchronous. Only the paths below cross, each
# bounded in length with its hold check removed.
if {!$shift} {
    # Bound the Gray write pointer to one core period, so that its bits reach
    # the first synchronizer stage well within one write period of each other
    # and the pointer is seen three core cycles after it moves.
    set gray_to [get_cells {u_aligner.g_sync*.u_sync.chain[0]*}]
    set gray_from [get_cells {u_aligner.write_gray*}]
    set_max_delay 640 -ignore_clock_latency -from $gray_from -to $gray_to
    set_false_path -hold -from $gray_from -to $gray_to

    # Bound the FIFO entries to one core period. The reader loads the head
    # entry's flags on the edge at which the last synchronizer stage shows the
    # new pointer, two core periods after the first stage can take it, so an
    # entry has 1,280 ps at most. Half of that is left as margin for the
    # storage's gated clocks, whose latency the bound does not count. The
    # bound is written by clock, because synthesis gates no register that an
    # exception names.
    set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

    # Bound the lane reset to one core period into its synchronizers on both
    # clocks, so that both domains see its release within a cycle of each other.
    # The PCS releases it on rx_clk, which its zero input delay states.
    set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
    set_max_delay 640 -ignore_clock_latency -from [get_ports rx_rst_n]
    set_false_path -hold -from [get_ports rx_rst_n]

    # Bound the chains' steps from core_clk onto the rx tree to one core period,
    # without a hold check. A lockup latch on core_clk passes a chain's bit onto
    # an rx_clk flop's scan input. Outside shift scan_en keeps every
    # scan input unselected and the clocks are unrelated, so the step is a
    # crossing that carries nothing. Timed from the clocks' edges, flat across
    # the levels, it read as a synchronous path between trees some 450 ps apart.
    # The latches exist once the chains are stitched.
    set lockups [get_cells -quiet scan_lockup*]
    if {[llength $lockups]} {
        set_max_delay 640 -ignore_clock_latency -from $lockups -to [get_clocks rx_clk]
        set_false_path -hold -from $lockups -to [get_clocks rx_clk]
    }
}
