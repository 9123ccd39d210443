# Top clock trunk and tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set um [expr {double($dbu)}]

# Drive the test mux from a buffer at the core_clk port, so that the port meets no logic
set port_net [[$block findBTerm core_clk] getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)] core_clk_port_buffer]
set buffered [odb::dbNet_create $block core_clk_port_buffered]
$buffered setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $buffered

# Find the core clock root behind the test mux
set mux [[lindex [$buffered getITerms] 0] getInst]
if {$mux eq $port_buffer} { set mux [[lindex [$buffered getITerms] 1] getInst] }
foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} { set root [$iterm getNet] }
}

# Find the cfg_clk root, the test mux behind the cfg_clk_out port buffers
set pin [lindex [[[$block findBTerm cfg_clk_out] getNet] getITerms] 0]
set cfg_port_buffer {}
while {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
    set cfg_port_buffer [$pin getInst]
    set pin [[[$pin getInst] findITerm A] getNet]
    foreach iterm [$pin getITerms] {
        if {[$iterm isOutputSignal]} { set pin $iterm }
    }
}
set cfg_root [$pin getNet]

# Collect the core sinks by kind
set srams {}
set partition_pins {}
set sinks {}
set sink_x 0.0
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match fakeram* [$master getName]]} {
        lappend srams $iterm
    } elseif {[$master getName] eq "ingress_port"} {
        lappend partition_pins $iterm
    } else {
        lappend sinks $iterm
        lassign [$iterm getAvgXY] found x y
        set sink_x [expr {$sink_x + $x}]
    }
}
set sink_x [expr {$sink_x / [llength $sinks]}]
puts [format "cts: core_clk root %s with %d sinks, %d partitions and %d SRAMs, sink centre at x %.1f um" \
    [$root getName] [llength $sinks] [llength $partition_pins] [llength $srams] [expr {$sink_x / $um}]]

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
set band_y [expr {($band_bottom + $band_top) / 2}]

# Hold the mux in the southwest corner beside its pin
set corner_x [expr {[$core xMin] + round(3 * $dbu)}]
set corner_y [expr {[$core yMin] + round(3 * $dbu)}]
$mux setLocation $corner_x $corner_y
$mux setPlacementStatus PLACED
$port_buffer setLocation [$core xMin] $corner_y
$port_buffer setPlacementStatus PLACED

# Place a line of buffers from the corner up the west edge and along the middle band
# Every new net takes its buffer's name with _clock after it, since a net and a cell of one name stop the
# netlist readers of sign-off.
# The first buffer stands at the start, so that the test mux drives no long wire, and the rest at equal
# steps of at most CTS_TRUNK_SPACING um, the last one at x_to. Returns the nets driven.
proc place_line {name source x_from y_from x_to y_to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
    set rise [expr {$y_to - $y_from}]
    set length [expr {$rise + $x_to - $x_from}]
    set steps [expr {max(1, int(ceil(double($length) / ($::env(CTS_TRUNK_SPACING) * $dbu))))}]
    set spacing [expr {double($length) / $steps}]
    set stages [expr {$steps + 1}]
    set previous $source
    set nets {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {min(round(($stage - 1) * $spacing), $length)}]
        if {$along <= $rise} {
            set x $x_from
            set y [expr {$y_from + $along}]
        } else {
            set x [expr {$x_from + $along - $rise}]
            set y $y_to
        }
        set buffer [odb::dbInst_create $block $master ${name}_$stage]
        set net [odb::dbNet_create $block ${name}_${stage}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $net
        lappend nets $net
    }
    puts [format "cts: %s, %d %s over %.0f um to x %.1f um, y %.1f um" $name $stages [$master getName] \
        [expr {double($length) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    return $nets
}

# Place the core_clk trunk to the centre of the sinks
set trunk [place_line core_trunk $root $corner_x $corner_y [expr {round($sink_x)}] $band_y]
set tap [lindex $trunk end]
set trunk_nets [concat [list $root] [lrange $trunk 0 end-1]]

# Find the cfg_clk mux input that scan_clk reaches
set cfg_mux [[$pin getInst] getName]
set scan_pins {}
foreach iterm [[$pin getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_clk"} {
        lappend scan_pins $iterm
        set scan_net $net
    }
}
if {$scan_pins eq {}} { error "cts: scan_clk reaches no input of $cfg_mux" }

# Lead scan_clk to the cfg_clk mux along the trunk's way
# The mux takes scan_clk on two inputs, its select term and the consensus term, and both get the line.
set scan_line [place_line scan_line $scan_net [expr {$corner_x + round(2 * $dbu)}] $corner_y \
    [[[$pin getInst] getBBox] xMin] $band_y]

# Delay scan_clk at the end of the line by CTS_SCAN_DELAY_STAGES delay cells
# In shift, scan_clk reached the cfg_clk registers at 422 ps through the line and the core_clk registers at
# 721 ps through the core mux and the trunk, and hold missed by 139 ps from the one to the other. Six cells of
# about 76 ps brought the cfg_clk registers to 877 ps against 651 ps.
set scan_end [lindex $scan_line end]
lassign [[$pin getInst] getLocation] mux_x mux_y
set delay_master [[ord::get_db] findMaster $::env(CTS_SCAN_DELAY_CELL)]
for {set stage 1} {$stage <= $::env(CTS_SCAN_DELAY_STAGES)} {incr stage} {
    set cell [odb::dbInst_create $block $delay_master scan_delay_$stage]
    set net [odb::dbNet_create $block scan_delay_${stage}_clock]
    $net setSigType CLOCK
    [$cell findITerm A] connect $scan_end
    [$cell findITerm Y] connect $net
    $cell setLocation $mux_x $mux_y
    $cell setPlacementStatus PLACED
    set scan_end $net
}

foreach iterm $scan_pins {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $scan_end

    # Drop the buffers that led scan_clk there before
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set buffer [[lindex [$old getITerms] 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        set next [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $next
    }
}
set trunk_nets [concat $trunk_nets [lrange $scan_line 0 end-1]]

# Find the divider behind the other mux input, through its inverter and any buffers
set divider {}
set divided_pins {}
foreach iterm [[$pin getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set inversions 0
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq {}} break
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            if {$divider eq {} || $divider eq $driver} {
                set divider $driver
                if {$inversions == 1} { lappend divided_pins $iterm }
            }
            break
        }
        if {[regexp {^INV} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
if {$divider eq {} || $divided_pins eq {}} { error "cts: no divider drives $cfg_mux through one inverter" }

# Give the mux a clock inverter of its own, and the divider's other loads a buffer, all beside the mux
# Placement repair strung six buffers and a delay cell between the divider and the mux's inverter, and slew
# repair after global routing three more, since the divider's output is a data net to the timer until the mux.
# With its loads on one long net, the divider and the inverter then took 295 ps at SS.
set divider_out [[$divider findITerm QN] getNet]
lassign [[$pin getInst] getLocation] divider_x divider_y
$divider setLocation $divider_x $divider_y
$divider setPlacementStatus PLACED
set data_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DIVIDER_BUFFER)] cfg_divider_data]
set data_net [odb::dbNet_create $block cfg_divider_data_net]
foreach iterm [$divider_out getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $data_net
}
[$data_buffer findITerm A] connect $divider_out
[$data_buffer findITerm Y] connect $data_net
$data_buffer setLocation $divider_x $divider_y
$data_buffer setPlacementStatus PLACED
set clock_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DIVIDER_INVERTER)] cfg_divider_clock]
set divided_net [odb::dbNet_create $block cfg_divider_clock_net]
$divided_net setSigType CLOCK
[$clock_inverter findITerm A] connect $divider_out
[$clock_inverter findITerm Y] connect $divided_net
$clock_inverter setLocation $divider_x $divider_y
$clock_inverter setPlacementStatus PLACED

# Move the mux pins onto the new inverter, and drop the cells that then drive nothing
foreach iterm $divided_pins {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $divided_net
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set cell [[lindex [$old getITerms] 0] getInst]
        if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} break
        set next [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $old
        set old $next
    }
}

set_dont_touch [get_nets {cfg_divider_clock_net}]
set_dont_touch [get_nets [$divider_out getName]]
puts "cts: cfg_clk from divider [$divider getName] through mux $cfg_mux"

# Place a clock buffer on a net, and return the net that it drives
proc place_buffer {name source x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Lead core_clk to the partitions by a drop of three levels under their row
# The root stands at the centre of the row, a node at the centre of each half and a leaf between each pair
# of pins, so every pin has 3.5 partition pitches of wire and three buffers behind it. The root hangs
# CTS_DROP_LEAD trunk stages ahead of the tap, since the tree builder takes over any buffer on the tap,
# and the lead sets the partition pins' arrival against that of the top's own registers.
set pins_x [lsort -real [lmap iterm $partition_pins {lindex [$iterm getAvgXY] 1}]]
set h_pitch [expr {([lindex $pins_x end] - [lindex $pins_x 0]) / 7.0}]
set h_x [expr {round(([lindex $pins_x 0] + [lindex $pins_x end]) / 2)}]
set h_y [expr {$band_top - round(5.4 * $dbu)}]
set h_root [place_buffer partition_tree_root [lindex $trunk end-$::env(CTS_DROP_LEAD)] $h_x $h_y]
set h_nets [list $h_root]
set h_leaves {}
foreach side {west east} sign {-1 1} {
    set node [place_buffer partition_tree_${side} $h_root [expr {round($h_x + 2 * $sign * $h_pitch)}] $h_y]
    lappend h_nets $node
    foreach branch {0 1} {
        set x [expr {round($h_x + $sign * (2 + 2 * $branch - 1) * $h_pitch)}]
        set leaf [place_buffer partition_tree_${side}_$branch $node $x $h_y]
        lappend h_nets $leaf
        lappend h_leaves [list $x $leaf]
    }
}

# Hang each partition pin on the nearest leaf of the drop
foreach iterm $partition_pins {
    set x [lindex [$iterm getAvgXY] 1]
    set best [lindex [lsort -real -index 0 [lmap leaf $h_leaves {list [expr {abs([lindex $leaf 0] - $x)}] \
        [lindex $leaf 1]}]] 0 1]
    $iterm disconnect
    $iterm connect $best
}
set trunk_nets [concat $trunk_nets $h_nets]
puts [format "cts: drop of %d buffers to %d partition pins, root at x %.1f um, y %.1f um, pitch %.1f um" \
    [llength $h_nets] [llength $partition_pins] [expr {$h_x / $um}] [expr {$h_y / $um}] [expr {$h_pitch / $um}]]

# Join the new buffers to the supplies
global_connect

# Route the trunk at double width and spacing
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells {core_clk_port_buffer core_trunk_* scan_line_* scan_delay_* partition_tree_*}]


# Move the sinks to the tap, and the SRAMs off the tree
# The tree builder would give the SRAMs a macro tree of their own, apart from the registers that they talk to,
# so they are hung on the register tree's leaves once it is built.
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
}
foreach iterm $srams {
    $iterm disconnect
}

# Collect the nets behind the clock gates, which get trees of their own
set tree_nets [list [$tap getName] [$cfg_root getName]]
set gates 0
foreach net [list $tap $cfg_root] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
            incr gates
        }
    }
}
puts "cts: $gates clock gates below the core_clk tap and the cfg_clk root"

# Read the tree builder's bounds, and route the trunk on M6 and M7
source $::env(CTS_TREE_SCRIPT)
keep_clock_layers $trunk_nets $::env(CTS_TRUNK_LAYERS)

# Build the gated trees first
# Built in one call with the rest, the gated trees came after the tree above their gates, and the gated flops
# took their clock about 150 ps after their gate. Built again below the tap, the tree takes in the flops behind
# the buffered gates as its own sinks.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lrange $tree_nets 2 end] {*}$tree_args \
    -apply_ndr none

# Build the trees below the tap and the cfg_clk root
clock_tree_synthesis -clk_nets [lrange $tree_nets 0 1] {*}$tree_args \
    -apply_ndr root_only

# Clock the divider from the trunk, CTS_DIVIDER_LEAD stages ahead of the tap
# Clocked like any register, the divider would start cfg_clk as late as the core_clk registers, and cfg_clk
# would reach its own registers about 450 ps after them. From the tap, in a trial, cfg_clk still came with the
# latest core_clk registers; two trunk stages earlier it comes among them.
set divider_net [lindex $trunk end-$::env(CTS_DIVIDER_LEAD)]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $divider_net
puts "cts: divider clocked from [$divider_net getName], $::env(CTS_DIVIDER_LEAD) stages ahead of the tap"

# Find the leaves of the core tree
set leaves {}
set queue [list $tap]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match SDF* $master]} {
            incr flops
        }
    }
    if {$flops} { lappend leaves $net }
}

# Give each SRAM a buffer of its own, a sibling of the leaf buffers under the nearest parent
# Hung on a leaf, an SRAM took its clock through the leaf's wire at up to 270 ps of slew and 214 ps after
# the read stage's flops. A sibling of the leaf buffers, placed at the SRAM's pin, reaches it at the depth of
# the flops, and the parent whose driver stands nearest keeps the wire to it short. The SRAM's clock pin
# takes 25 fF, so its buffer is CTS_SRAM_BUFFER and not the leaves' own size.
set parents {}
foreach net $leaves {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set leaf_buffer [$term getInst]
        if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
        set parent [[$leaf_buffer findITerm A] getNet]
        foreach above [$parent getITerms] {
            if {[$above isOutputSignal]} {
                lassign [$above getAvgXY] found parent_x parent_y
                dict set parents $parent [list $parent_x $parent_y]
            }
        }
    }
}
set sram_buffers 0
set sram_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
foreach iterm $srams {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance inf
    dict for {parent place} $parents {
        lassign $place parent_x parent_y
        set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
        if {$distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    set name sram_clock_[incr sram_buffers]
    set buffer [odb::dbInst_create $block $sram_master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net

    # Place the buffer beyond the macro edge nearest the clock pin
    # Put on the parent's side, the buffers of the route SRAMs stood 86 um from their pins, across the macro,
    # and those SRAMs took their clock at up to 184 ps of slew at TT.
    set macro [[$iterm getInst] getBBox]
    if {[$macro yMax] - $y < $y - [$macro yMin]} {
        set buffer_y [expr {[$macro yMax] + round(1.08 * $dbu)}]
    } else {
        set buffer_y [expr {max([$core yMin], [$macro yMin] - round(2.16 * $dbu))}]
    }
    $buffer setLocation $x $buffer_y
    $buffer setPlacementStatus PLACED
    $iterm connect $net
}
global_connect
puts [format "cts: %d SRAMs clocked by buffers of their own under %d parents of leaves" \
    [llength $srams] [dict size $parents]]

# Lift the latest SRAM buffers up the tree, one level a round
# A sibling buffer can stand far from the leaf's parent, and its wire then brought the clock up to 137 ps after
# the registers' median. The read stage gathers the words in the SRAM's own cycle, so an SRAM may be early but
# not late.
set_propagated_clock [all_clocks]
proc rise_arrival {iterm} {
    set pin [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}
for {set round 1} {$round <= $::env(CTS_SRAM_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set flop_arrivals [lsort -real [lmap iterm $sinks {rise_arrival $iterm}]]
    set median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
    set lifted 0
    foreach iterm $srams {
        if {[rise_arrival $iterm] <= $median} continue
        set buffer {}
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} { set buffer [$term getInst] }
        }
        set input [[$buffer findITerm A] getNet]
        set driver {}
        foreach term [$input getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }

        # Step over buffers only, since an inverter would turn the SRAM's clock over
        if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} continue
        set above [[$driver findITerm A] getNet]
        if {$above eq "NULL" || $above eq $tap} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $above
        incr lifted
    }
    puts [format "cts: round %d, register median %.1f ps, %d SRAM buffers lifted a level" $round $median $lifted]
}

# Drive cfg_clk_out from the cfg_clk tree at the registers' mean arrival
# The AXI4-Lite master runs on cfg_clk_out, and the port budgets count from its pin. Hung on the root, the pin
# took its clock a whole tree ahead of the slave's registers, so every AXI input needed that much hold delay,
# and from the leaf nearest the port it came 107 ps after their mean, which the inputs' setup could not spare.
# The port buffer starts at that leaf and climbs the tree, one buffer a round, while the pin stays later than
# the registers' mean, and it keeps the level nearest the mean.
if {$cfg_port_buffer eq {}} { error "cts: no buffer drives cfg_clk_out" }
lassign [[$cfg_port_buffer findITerm A] getAvgXY] found port_x port_y
set best {}
set best_distance inf
set cfg_sinks {}
set queue [list [list $cfg_root 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $cfg_port_buffer} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend queue [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(CKINV|INV)} $master]} {
            lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[string match SDF* $master]} {
            lappend cfg_sinks $iterm
            incr flops
        }
    }
    if {!$flops || $inverted} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
}
if {$best eq {}} { error "cts: no cfg_clk leaf drives registers" }
estimate_parasitics -placement
set cfg_mean [expr {[tcl::mathop::+ {*}[lmap iterm $cfg_sinks {rise_arrival $iterm}]] / [llength $cfg_sinks]}]
set port_pin [$cfg_port_buffer findITerm Y]
set net $best
set chosen {}
set chosen_error inf
while {1} {
    [$cfg_port_buffer findITerm A] disconnect
    [$cfg_port_buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [rise_arrival $port_pin]
    puts [format "cts: cfg_clk_out from %s at %.1f ps, cfg_clk registers' mean %.1f ps" [$net getName] $arrival $cfg_mean]
    if {abs($arrival - $cfg_mean) < $chosen_error} {
        set chosen $net
        set chosen_error [expr {abs($arrival - $cfg_mean)}]
    }
    if {$arrival <= $cfg_mean} break
    set driver {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} break
    set above [[$driver findITerm A] getNet]
    if {$above eq $cfg_root} break
    set net $above
}
[$cfg_port_buffer findITerm A] disconnect
[$cfg_port_buffer findITerm A] connect $chosen
puts [format "cts: cfg_clk_out driven from %s, %.1f ps from the cfg_clk registers' mean" [$chosen getName] $chosen_error]

# Balance the port registers' clocks
source [file join [file dirname [info script]] port_clocks.tcl]

# Lead the reset pins to their synchronizers
source [file join [file dirname [info script]] reset_lines.tcl]

# Drive the lane flags' partition pins through buffers of one kind
source [file join [file dirname [info script]] lane_ports.tcl]

# Keep repair off the scan line's nets
# In func the scan line carries a constant, and slew repair after global routing put five buffers on it, which
# took scan_clk to the cfg_clk registers 230 ps later in shift.
set_dont_touch [get_nets [concat [$scan_net getName] [lmap net $scan_line {$net getName}] \
    [lmap net [get_nets scan_delay_*_clock] {get_full_name $net}]]]

# Keep timing repair off the clock trees
# Setup repair after the tree resized tree buffers across sizes and thresholds (BUFx4f, BUFx8 and BUFx24 among
# the tree's BUFx12f), and the top's registers then spread over 110 ps.
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
}
puts "cts: $held clock tree cells held from repair"
