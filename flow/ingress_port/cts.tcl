# Port partition clock tree

# Give the lane capture registers their own first branch of the rx tree. The
# rx clock mux and two buffers behind it are placed under the rx_clk pin:
# one buffer drives the capture registers alone and the other the deskew FIFO
# and the rest of the rx domain, and each gets a tree of its own. The lane
# data is valid only 300 ps either side of each rising edge, so the capture
# clock must arrive early and within a few ps across a lane.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {[$core yMax] - round(4.32 * $dbu)}]
set master [[ord::get_db] findMaster $::env(CAPTURE_CLOCK_BUFFER)]

# Buffer the rx clock port ahead of the clock mux, so that the port meets no
# logic directly
# The mux's test inputs stay on the core_clk net, where the tree builder
# drives them as leaves of the core tree.
set pin_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - round(2.16 * $dbu))}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - round(1.08 * $dbu))}]
insert_buffer -net rx_clk -buffer_cell $::env(CAPTURE_CLOCK_BUFFER) \
    -buffer_name rx_clk_port_buffer -net_name rx_clk_buffered \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]

# Find the rx root from a capture register's clock pin, and the mux driving it
set captures {}
foreach inst [$block getInsts] {
    if {[string match $::env(CAPTURE_INSTANCES) [$inst getName]]} { lappend captures $inst }
}
set root [[[lindex $captures 0] findITerm CLK] getNet]
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
    } else {
        lappend sinks $iterm
    }
}
$mux setLocation $x $y
$mux setPlacementStatus PLACED

# Build both branch buffers beside the mux
foreach branch_name {rx_capture_clock rx_domain_clock} offset {-2.16 2.16} {
    set buffer [odb::dbInst_create $block $master ${branch_name}_buffer]
    set branch [odb::dbNet_create $block $branch_name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$x + round($offset * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    dict set branches $branch_name $branch
}

# Move every sink of the root onto its branch
set count 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[lsearch -exact $captures $inst] >= 0} {
        $iterm connect [dict get $branches rx_capture_clock]
        incr count
    } else {
        $iterm connect [dict get $branches rx_domain_clock]
    }
}

# Join the new buffers to the supply nets
global_connect

puts "cts: $count capture registers and [expr {[llength $sinks] - $count}] other rx sinks on their own branches from [$mux getName]"

# Time the tree on M5 wires, whose resistance is 19 ohm/um against the
# platform's 51, so that the builder spaces its buffers for the wire it gets
set_wire_rc -clock -layer M5
