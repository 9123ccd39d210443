# Lane flag port buffers

# Sourced at the end of cts.tcl. A lane's start and marker flags pass an AND gate of the capture flop's
# synchronous reset inside the partition, which the data bits do not, so they reach their capture flops about
# 30 ps after the data. Placement repair left their port buffers here at anything from BUFx3 in SLVT to
# HB1xp67 (ports 3 to 7), whose 38 ps of slew added about 9 ps inside the partition, and lane 0 of those ports
# spread 46.6 to 47.3 ps against 40 ps at SS. Each flag port therefore drives its partition pin through one
# CTS_LANE_FLAG_BUFFER, which takes about 12 ps less than a BUFx2 in RVT there, and which later repair leaves
# alone.
set block [ord::get_db_block]
set flag_master [[ord::get_db] findMaster $::env(CTS_LANE_FLAG_BUFFER)]
if {$flag_master eq "NULL"} {
    error "lanes: no master $::env(CTS_LANE_FLAG_BUFFER)"
}
set swapped 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $::env(CTS_LANE_FLAG_PORTS) {
        if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set loads [$bterm getNet]
    set buffers {}
    foreach iterm [$loads getITerms] {
        lappend buffers [$iterm getInst]
    }
    if {[llength $buffers] != 1 || ![string match *BUF* [[[lindex $buffers 0] getMaster] getName]]
            && ![string match HB* [[[lindex $buffers 0] getMaster] getName]]} {
        error "lanes: port $name does not drive one port buffer ([llength $buffers] loads)"
    }
    set buffer [lindex $buffers 0]
    set out [$buffer findITerm Y]
    set partition_pins [lmap iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $partition_pins] != 1
            || [[[[lindex $partition_pins 0] getInst] getMaster] getName] ne "ingress_port"} {
        error "lanes: the buffer of port $name drives more than one partition pin"
    }
    $buffer swapMaster $flag_master
    $buffer setDoNotTouch 1
    incr swapped
}
if {$swapped == 0} {
    error "lanes: no port matches $::env(CTS_LANE_FLAG_PORTS)"
}
puts "lanes: $swapped flag port buffers are $::env(CTS_LANE_FLAG_BUFFER), kept from repair"
