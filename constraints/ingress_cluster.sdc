# Ingress cluster constraints

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Pick the mode
# Sign-off names func or shift. The implementation flow names none and gets func timing with scan_en left free,
# so that repair sees the shift paths too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "ingress_cluster.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Load the port budget helper
if {[info exists ::env(SIGNOFF_HOME)]} {
    source $::env(SIGNOFF_HOME)/sdc.tcl
} else {
    source /opt/signoff/sdc.tcl
}

# Find the gate that drives a clock out, behind any buffers that repair put in front of the port
proc clock_gate_driving {port} {
    set pin [get_pins -of_objects [get_nets $port] -filter "direction == output"]
    while {[llength $pin] == 1} {
        set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
        if {[llength $inputs] != 1} break
        set pin [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
    }
    if {[llength $pin] != 1 || [string match DFF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        error "ingress_cluster.sdc: no gate drives $port"
    }
    return $pin
}

if {!$shift} {

    # Select the functional clocks
    # test_mode holds the clock muxes on core_clk and rx_clk, and scan_en keeps the chains out of func.
    set_case_analysis 0 [get_ports test_mode]
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }

    # The tester holds scan_clk low outside shift, and the muxes no longer pass it.
    set_case_analysis 0 [get_ports scan_clk]

    # core_clk
    create_clock -name core_clk -period 640 [get_ports core_clk]
    set_clock_uncertainty -setup 20 [get_clocks core_clk]
    set_clock_uncertainty -hold 10 [get_clocks core_clk]

    # cfg_clk, divided beside the AXI4-Lite slave
    # The clock is created on the test mux that follows the divider register, because the tree builder stops on a
    # generated clock at a register output. That mux also drives cfg_clk_out.
    set cfg_root [clock_gate_driving cfg_clk_out]
    create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_root
    set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
    set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

    # cfg_clk_out, forwarded to the AXI4-Lite master
    create_generated_clock -name cfg_clk_out -source $cfg_root -master_clock cfg_clk -divide_by 1 \
        [get_ports cfg_clk_out]
    set_clock_uncertainty -setup 35 [get_clocks cfg_clk_out]
    set_clock_uncertainty -hold 10 [get_clocks cfg_clk_out]

    # rx_clk0 to rx_clk7, one a port, asynchronous to core_clk and to each other
    for {set port 0} {$port < 8} {incr port} {
        create_clock -name rx_clk$port -period 1280 [get_ports rx_clk$port]
        set_clock_uncertainty -setup 35 [get_clocks rx_clk$port]
        set_clock_uncertainty -hold 10 [get_clocks rx_clk$port]
    }

} else {

    # Select the scan clock
    # test_mode puts scan_clk on every clock root, and scan_en holds the chains in shift.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]

    # The functional clocks are held low in shift, and the muxes no longer pass them.
    set_case_analysis 0 [get_ports {core_clk rx_clk*}]

    # scan_clk
    create_clock -name scan_clk -period 5000 [get_ports scan_clk]
    set_clock_uncertainty -setup 20 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]

    # The cfg_clk test mux maps to an AND-OR gate whose consensus term joins scan_clk and the divider register.
    # With test_mode held at 1 that term cannot change the output, so the gating check inferred on it is dropped.
    set_disable_inferred_clock_gating [get_cells -of_objects [clock_gate_driving cfg_clk_out]]

    # cfg_clk_out forwards scan_clk through the cfg_clk test mux
    create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk_out]
    set_clock_uncertainty -setup 20 [get_clocks cfg_clk_out]
    set_clock_uncertainty -hold 10 [get_clocks cfg_clk_out]
}

# Propagate every clock once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drive and load the ports
# A neighbouring block drives each input from a buffer and each output sees one buffer input and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

if {!$shift} {

    set core_outside [at_mean_arrival core_clk]

    for {set port 0} {$port < 8} {incr port} {

        # Lanes, launched on the falling edge and valid 300 ps either side of the rising edge
        set lanes [get_ports rx${port}_lane_*]
        set_input_delay -clock rx_clk$port -clock_fall -max 340 $lanes
        set_input_delay -clock rx_clk$port -clock_fall -min -340 $lanes

        # Credit return
        set credit [get_ports credit${port}_*]
        set_output_delay {*}$core_outside -max 256 $credit
        set_output_delay {*}$core_outside -min 0 $credit

        # Egress crossbar
        set egress_in [get_ports -filter "direction == input" eg${port}_*]
        set egress_out [get_ports -filter "direction == output" eg${port}_*]
        set_input_delay {*}$core_outside -max 320 $egress_in
        set_input_delay {*}$core_outside -min 0 $egress_in
        set_output_delay {*}$core_outside -max 320 $egress_out
        set_output_delay {*}$core_outside -min 0 $egress_out

        # Lane reset
        # rx_rst_n is asserted asynchronously and released through the partition's synchronizer, so its
        # delay is bounded to one lane period and its hold check is dropped.
        set lane_reset [get_ports rx${port}_rst_n]
        set_input_delay 0 -clock rx_clk$port $lane_reset
        set_max_delay 1280 -ignore_clock_latency -from $lane_reset
        set_false_path -hold -from $lane_reset
    }

    # AXI4-Lite
    # The master runs on cfg_clk_out, so the budgets count from that clock at its pin.
    set axi_in [get_ports -filter "direction == input" axi_*]
    set axi_out [get_ports -filter "direction == output" axi_*]
    set_input_delay -clock cfg_clk_out -max 576 $axi_in
    set_input_delay -clock cfg_clk_out -min 0 $axi_in
    set_output_delay -clock cfg_clk_out -max 576 $axi_out
    set_output_delay -clock cfg_clk_out -min 0 $axi_out

    # Core reset
    # rst_n is asserted asynchronously and released through the top's synchronizer, so its delay is bounded to
    # one core period and its hold check is dropped.
    set core_reset [get_ports rst_n]
    set_input_delay 0 -clock core_clk $core_reset
    set_max_delay 640 -ignore_clock_latency -from $core_reset
    set_false_path -hold -from $core_reset

    # Configuration reset
    # cfg_rst_n is asserted asynchronously and released through the AXI4-Lite synchronizer, so its delay is
    # bounded to one cfg_clk period and its hold check is dropped.
    set cfg_reset [get_ports cfg_rst_n]
    set_input_delay 0 -clock cfg_clk $cfg_reset
    set_max_delay 1280 -ignore_clock_latency -from $cfg_reset
    set_false_path -hold -from $cfg_reset

} else {

    # Shift every functional port on scan_clk
    set scan_outside [at_mean_arrival scan_clk]
    set inputs [get_ports -filter "direction == input" {eg* axi_*}]
    set outputs [get_ports -filter "direction == output" {credit* eg* axi_*}]
    set_input_delay {*}$scan_outside -max 1000 $inputs
    set_input_delay {*}$scan_outside -min 0 $inputs
    set_output_delay {*}$scan_outside -max 1000 $outputs
    set_output_delay {*}$scan_outside -min 0 $outputs

    # The tester holds the lanes still through the shift and moves them only with a new pattern, half a shift
    # period after the scan clock edge, as the partition's budget states.
    set lanes [get_ports rx*_lane_*]
    set_input_delay {*}$scan_outside -max 2500 $lanes
    set_input_delay {*}$scan_outside -min 2500 $lanes

    # Resets
    # The resets are asserted asynchronously and released through their synchronizers in shift too, so they keep
    # the func bounds and drop their hold checks. Their delay counts from the scan_clk port, as in func, because
    # -ignore_clock_latency does not take off the tree's mean arrival.
    set resets [get_ports {rst_n cfg_rst_n rx*_rst_n}]
    set_input_delay 0 -clock scan_clk $resets
    set_max_delay 640 -ignore_clock_latency -from [get_ports rst_n]
    set_max_delay 1280 -ignore_clock_latency -from [get_ports {cfg_rst_n rx*_rst_n}]
    set_false_path -hold -from $resets
}

# Scan chains
# The chains leave from the southwest corner and cross the whole row of partitions, so shift gives them a large
# share of its period. In func they carry nothing and keep a token budget.
if {$shift} {
    set scan_clock [at_mean_arrival scan_clk]
    set scan_budget 2000
} else {
    set scan_clock $core_outside
    set scan_budget 64
}
set_input_delay {*}$scan_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]
if {!$shift} {

    # In func scan_en holds every flop on its functional input, so the chains carry no data, and inside the
    # partitions they reach rx_clk flops too. Their ports, a row of partitions away from the southwest corner, are
    # bounded to four core cycles without a hold check, as an asynchronous input would be.
    set_max_delay 2560 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay 2560 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]

    # A lockup latch passes a chain's bit on the falling edge of its core_clk flop, onto a cfg_clk flop's scan
    # input. Outside shift scan_en keeps every scan input unselected, so the half-cycle path that func timing
    # reads through the latch carries nothing. The latches exist once the chains are stitched.
    set lockups [get_cells -quiet scan_lockup*]
    if {[llength $lockups]} {
        set_false_path -from $lockups
    }
}

# Scan enable
# The flow times scan_en as a core input, so that it gets a buffer tree. The tester changes it only between
# shift and capture, a scan_clk cycle apart, and sign-off holds it constant in both modes, so its 17,000 loads
# across the die are bounded to half the 5 ns scan period without a hold check.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}
