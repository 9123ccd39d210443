# Reset pin lines

# Sourced at the end of cts.tcl. After global routing, slew repair strung 28 small buffers along the 480 um from
# the cfg_rst_n pin to its synchronizer, and recovery missed its bound of one cfg_clk period by 25 ps at SS. Each
# asynchronous reset pin therefore reaches the reset synchronizers at the centre of the middle band through a
# line of strong buffers on a fixed way, which later repair leaves alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set line_master [[ord::get_db] findMaster $::env(RESET_LINE_BUFFER)]
set line_spacing [expr {round($::env(RESET_LINE_SPACING) * $dbu)}]

# Find the middle band between the route SRAM row and the partitions
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { set band_bottom [expr {max($band_bottom, [$box yMax])}] }
        ingress_port    { set band_top [expr {min($band_top, [$box yMin])}] }
    }
}

# Collect the gates that a net reaches through buffers, removing the buffers on the way
proc reset_line_sinks {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        } else {
            lappend sinks $iterm
        }
    }
    foreach buffer $buffers {
        set out [[$buffer findITerm Y] getNet]
        lappend sinks {*}[reset_line_sinks $out]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
    return $sinks
}

foreach port $::env(RESET_LINE_PORTS) {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set sinks [reset_line_sinks $net]

    # Aim at the sinks' centre
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set to_x [expr {round($sum_x / [llength $sinks])}]
    set to_y [expr {round($sum_y / [llength $sinks])}]

    # Start inside the core beside the pin
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set from_x [expr {min(max([$pin_box xMin], [$core xMin] + round(2 * $dbu)), [$core xMax] - round(4 * $dbu))}]
    set from_y [expr {min(max([$pin_box yMin], [$core yMin] + round(2 * $dbu)), [$core yMax] - round(2 * $dbu))}]

    # Run along the band first where the pin lies in it, else up the free edge first
    set in_band [expr {$from_y >= $band_bottom && $from_y <= $band_top}]
    set first [expr {$in_band ? abs($to_x - $from_x) : abs($to_y - $from_y)}]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {int(ceil(double($length) / $line_spacing))}]

    # Place the buffers, the first beside the pin and the last at the sinks
    set previous $net
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {min($stage * $line_spacing, $length)}]
        set step_x [expr {$to_x >= $from_x ? 1 : -1}]
        set step_y [expr {$to_y >= $from_y ? 1 : -1}]
        if {$in_band} {
            set x [expr {$from_x + $step_x * min($along, $first)}]
            set y [expr {$from_y + $step_y * max($along - $first, 0)}]
        } else {
            set y [expr {$from_y + $step_y * min($along, $first)}]
            set x [expr {$from_x + $step_x * max($along - $first, 0)}]
        }
        set buffer [odb::dbInst_create $block $line_master reset_line_${port}_$stage]
        set line_net [odb::dbNet_create $block reset_line_${port}_${stage}_net]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $line_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $line_net
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $previous
    }
    puts [format "reset lines: %s, %d %s over %.0f um to %d sinks at x %.1f um, y %.1f um" $port [expr {$stages + 1}] \
        [$line_master getName] [expr {double($length) / $dbu}] [llength $sinks] [expr {double($to_x) / $dbu}] \
        [expr {double($to_y) / $dbu}]]
}
global_connect

# Keep repair off the lines
set_dont_touch [get_cells reset_line_*]
set_dont_touch [get_nets reset_line_*]
