# Scan chain stitch

# Stitch the scan flops into SCAN_CHAINS chains of equal length by place:
# the core is cut into upright bands of equal flop count, one a chain, and
# each chain snakes through its band from north to south towards the
# scan_out pins. Flops on SCAN_LAST_ROOTS go behind the rest, ahead of the
# chain's last flop.
# SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set row_pitch [expr {round(5.4 * $dbu)}]

# Find a flop's clock root, the port or cell that drives its clock through
# any clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        if {![string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# Drive a scan_out port through a buffer of its own, since the last flop's output also feeds logic
proc port_buffer {data port name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $data
    [$buffer findITerm Y] connect $net
    $port connect $net
    foreach term [$data getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
}

# Latch a chain's shifted bit on the launching flop's clock, and return the net that the latch drives
proc lockup_latch {data launching name} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)] $name]
    set net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect [[$launching findITerm CLK] getNet]
    [$latch findITerm Q] connect $net
    lassign [$launching getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $net
}

# Flops on the roots of SCAN_LAST_ROOTS follow the rest of each chain. In
# shift mode such a root gets the scan clock later than the core tree, and a
# chain that went back and forth between the trees needed hold repair at every
# step onto the later one. Each chain now steps onto it once and back once,
# each time through a lockup latch.
set last_roots [expr {[info exists ::env(SCAN_LAST_ROOTS)] ? $::env(SCAN_LAST_ROOTS) : ""}]

# Collect scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} { error "scan: only $count scan flops for $chains chains" }

# Cut into bands by x, then snake each band by rows of 5.4 um
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band {}
    foreach flop [lrange $by_x $first $last] {
        lassign $flop inst x y
        set row [expr {$y / $row_pitch}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend band [list $inst $row $key]
    }
    set snake [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $band]]
    set early {}
    set late {}
    foreach flop $snake {
        set root [clock_root [lindex $flop 0]]
        set later 0
        foreach pattern $last_roots {
            if {[string match $pattern $root]} { set later 1 }
        }
        if {$later} { lappend late [concat $flop 1] } else { lappend early [concat $flop 0] }
    }
    set order [concat $early $late]

    # End the chain on a core flop again
    # scan_out then leaves on core_clk, as the top's chains do in both modes, and the partition's view times it
    # from that clock.
    if {[llength $late] && [llength $early] > 1} {
        set order [concat [lrange $early 0 end-1] $late [lrange $early end end]]
    }

    # Join scan_in to the first flop, each flop to the next, the last to scan_out
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $in_net
    }
    set previous $in_net
    set previous_tree {}
    set lockups 0
    foreach flop $order {
        set inst [lindex $flop 0]

        # Put a lockup latch where the chain changes tree
        # The latch opens when the launching flop's clock falls, so the flop on the other tree takes the shifted
        # bit half a scan period later, whichever tree is late.
        set tree [lindex $flop 3]
        if {$previous_tree ne {} && $tree != $previous_tree} {
            set previous [lockup_latch $previous $launching "scan_lockup${chain}_[incr lockups]"]
        }
        set previous_tree $tree
        set launching $inst

        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $qn connect $previous
        }
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    $out_port disconnect
    port_buffer $previous $out_port "scan_out_buffer$chain"

    # Drop the tie that held scan_out
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    puts "scan: chain $chain holds [llength $order] flops, [llength $late] on a later root ahead of the last,\
        $lockups lockup latches"
}
