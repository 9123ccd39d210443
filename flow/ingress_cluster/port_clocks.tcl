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

# Gather the core_clk port registers of the egress and credit ports, apart by direction
set registers {}
set captures {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(eg|credit)(\d)} [$bterm getName] -> interface port]} continue
    foreach inst [port_registers $bterm] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set captures $port [$inst getName] $inst
        } else {
            dict set registers [$inst getName] $inst
        }
    }
}
puts "cts: [dict size $registers] launch registers on the egress and credit outputs"

# Clock the egress capture registers early
# Against the tree's mean register, the 5% derates on two clock paths that share no credited common path take
# about 94 ps at SS and 62 ps at FF. An input clocked at the mean then needs about 77 ps of pad at FF for hold,
# and that pad takes the 184 ps that setup leaves at SS. Clocked CTS_CAPTURE_OFFSET ps before the mean at the
# slow corner, an input needs no more than two pads, and the ECO after routing sets their number.
proc clock_pin {inst} {
    return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
}
proc clock_arrival {inst} {
    return [get_property [clock_pin $inst] arrival_max_rise]
}
proc pin_arrival {iterm} {
    set name "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}
estimate_parasitics -placement
set tree_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set tree_arrivals [lmap pin $tree_pins {get_property $pin arrival_max_rise}]
set tree_mean [expr {[tcl::mathop::+ {*}$tree_arrivals] / [llength $tree_arrivals]}]
set fast_arrivals [lmap pin $tree_pins {get_property $pin arrival_min_rise}]
set fast_mean [expr {[tcl::mathop::+ {*}$fast_arrivals] / [llength $fast_arrivals]}]
set target [expr {$tree_mean - $::env(CTS_CAPTURE_OFFSET)}]
puts [format "cts: %d core_clk registers, mean arrival %.1f ps, capture target %.1f ps" [llength $tree_pins] \
    $tree_mean $target]

# Map the core tree below the tap: each net's polarity, and its driver's place and arrival
# The tree builder pairs inverters as well as buffers, so only nets of the leaves' polarity can feed a branch.
set tree {}
set queue [list [list $tap 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    dict set tree [$net getName] [list $net $inverted $driver_x $driver_y [pin_arrival $driver]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$inverted ^ [regexp {^(CKINV|INV)} $master]}]]
            }
        }
    }
}
puts "cts: [dict size $tree] nets in the core tree below the tap"

# Hang each port's capture registers on a buffer of their own, led from a tree net by a head buffer
# A feed is ranked by its arrival, CTS_CAPTURE_PS_PER_UM for each um from its driver to the registers, and a
# stage delay of CTS_CAPTURE_STAGE ps for the two buffers, which later rounds replace by what was measured.
# Feeds stand within CTS_CAPTURE_RADIUS um.
set capture_master [[ord::get_db] findMaster $::env(CTS_CAPTURE_BUFFER)]
set radius [expr {$::env(CTS_CAPTURE_RADIUS) * [$block getDbUnitsPerMicron]}]
set per_dbu [expr {$::env(CTS_CAPTURE_PS_PER_UM) / double([$block getDbUnitsPerMicron])}]
set branches {}
dict for {port group} $captures {
    set insts [dict values $group]
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set polarity {}
    foreach inst $insts {
        set leaf [[$inst findITerm CLK] getNet]
        if {[dict exists $tree [$leaf getName]]} {
            set polarity [lindex [dict get $tree [$leaf getName]] 1]
            break
        }
    }
    if {$polarity eq {}} { error "cts: the capture registers of port $port are off the core tree" }

    # Gather the feeds within reach
    set feeds {}
    dict for {name entry} $tree {
        lassign $entry net inverted driver_x driver_y arrival
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$inverted != $polarity || $distance > $radius} continue
        lappend feeds [list $net [expr {$arrival + $distance * $per_dbu}] $arrival]
    }
    if {![llength $feeds]} { error "cts: no tree net within reach of the capture registers of port $port" }

    set buffer [odb::dbInst_create $block $capture_master capture_clock_$port]
    set branch [odb::dbNet_create $block capture_clock_${port}_net]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach inst $insts {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $branch
    }

    # Drive the branch's wire from a head buffer, which moves beside the feed's driver
    # Hung straight on a feed some way off, the wire slowed every register below that feed.
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_CAPTURE_HEAD)] capture_head_$port]
    set line [odb::dbNet_create $block capture_head_${port}_net]
    $line setSigType CLOCK
    [$head findITerm Y] connect $line
    [$buffer findITerm A] connect $line
    $head setPlacementStatus PLACED
    dict set branches $port [list $head $feeds $insts]
}
global_connect

# Pick each port's feed, and again with the stage delay that its first pick measured
set stages {}
for {set round 1} {$round <= $::env(CTS_CAPTURE_ROUNDS)} {incr round} {
    dict for {port branch} $branches {
        lassign $branch buffer feeds insts
        set stage [expr {[dict exists $stages $port] ? [dict get $stages $port] : $::env(CTS_CAPTURE_STAGE)}]
        set best [lindex [lsort -real -index 0 [lmap feed $feeds {list \
            [expr {abs([lindex $feed 1] + $stage - $target)}] [lindex $feed 0] [lindex $feed 1] [lindex $feed 2]}]] 0]
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [lindex $best 1]
        lassign [dict get $tree [[lindex $best 1] getName]] net inverted driver_x driver_y
        $buffer setLocation $driver_x $driver_y
        dict set picked $port [lindex $best 3]
        dict set reach $port [expr {[lindex $best 2] - [lindex $best 3]}]
    }
    estimate_parasitics -placement
    foreach port [lsort [dict keys $branches]] {
        lassign [dict get $branches $port] buffer feeds insts
        set arrivals [lmap inst $insts {clock_arrival $inst}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set stages $port [expr {$mean - [dict get $picked $port] - [dict get $reach $port]}]
        set fast [lmap inst $insts {get_property [clock_pin $inst] arrival_min_rise}]
        puts [format "cts: round %d, port %s capture registers from %s at %.1f to %.1f ps, target %.1f ps;\
            %.1f ps before the mean at the fast corner" $round $port [[[$buffer findITerm A] getNet] getName] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target \
            [expr {$fast_mean - [tcl::mathop::+ {*}$fast] / [llength $fast]}]]
    }
}

# Delay the early launch registers, leaf by leaf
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
