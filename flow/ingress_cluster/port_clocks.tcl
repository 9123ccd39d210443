# Port register clock balance

# Sourced at the end of cts.tcl, with the trees built. The egress and credit
# ports are budgeted from the mean clock arrival at their registers, so a port
# register clocked early loses its lead on every input path. Each round finds
# the port registers clocked more than CTS_PORT_WINDOW ps before the mean of
# their clock and puts a delay cell in front of their clock pins, leaf by leaf.
set block [ord::get_db_block]

# Tell a register by its master
proc is_register {inst} {
    return [regexp {^(SDFH|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Collect the registers that a port reaches through logic alone
proc port_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set pin [[$iterm getMTerm] getName]
                if {[$bterm getIoType] eq "INPUT"} {
                    if {[$iterm isOutputSignal]} continue
                    if {[is_register $inst]} {
                        if {$pin eq "D"} { lappend found $inst }
                        continue
                    }
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal]} { lappend next [$term getNet] }
                    }
                } else {
                    if {![$iterm isOutputSignal]} continue
                    if {[is_register $inst]} {
                        lappend found $inst
                        continue
                    }
                    foreach term [$inst getITerms] {
                        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend next [$term getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Gather the core_clk port registers of the egress and credit ports
set registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(eg|credit)\d} [$bterm getName]]} continue
    foreach inst [port_registers $bterm] {
        dict set registers [$inst getName] $inst
    }
}
puts "cts: [dict size $registers] port registers on the egress and credit ports"

# Delay the early ones, leaf by leaf
proc clock_pin {inst} {
    return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
}
proc clock_arrival {inst} {
    return [get_property [clock_pin $inst] arrival_max_rise]
}
set window $::env(CTS_PORT_WINDOW)
set inserted 0
for {set round 1} {$round <= $::env(CTS_PORT_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {name inst} $registers {
        dict set arrivals $name [clock_arrival $inst]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early {}
    dict for {name arrival} $arrivals {
        if {$arrival < $mean - $window} {
            set inst [dict get $registers $name]
            dict lappend early [[[$inst findITerm CLK] getNet] getName] \
                [list $inst [expr {$mean - $arrival}] [lindex [$inst getLocation] 0]]
        }
    }
    puts [format "cts: round %d, port registers %.1f to %.1f ps, mean %.1f ps, %d leaves with early ones" $round \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [dict size $early]]
    if {[dict size $early] == 0} break

    # Give each group of up to CTS_PORT_LOADS early registers on a leaf a delay cell of its own
    # Behind one delay cell, 18 registers took their clock at 86 ps of slew at TT, against the limit of 60 ps.
    dict for {net group} $early {
        set group [lsort -real -index 2 $group]
        for {set first 0} {$first < [llength $group]} {incr first $::env(CTS_PORT_LOADS)} {
            set chunk [lrange $group $first [expr {$first + $::env(CTS_PORT_LOADS) - 1}]]
            set pins [lmap item $chunk {clock_pin [lindex $item 0]}]
            insert_buffer -buffer_cell $::env(CTS_PORT_CELL) -load_pins $pins -buffer_name port_clock \
                -net_name port_clock_net
            incr inserted
        }
    }
}
puts "cts: $inserted delay cells in front of early port registers"
