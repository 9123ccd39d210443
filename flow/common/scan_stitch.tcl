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

# Flops on the roots of SCAN_LAST_ROOTS end each chain. In shift mode such a
# root gets the scan clock later than the core tree, so a chain that went back
# and forth between the trees would miss hold at every step onto the later
# one. Each chain now steps onto it once, from a flop, where hold repair has
# the core period's slack to spend, and leaves it at scan_out.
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
        if {$later} { lappend late $flop } else { lappend early $flop }
    }
    set order [concat $early $late]

    # End the chain on a core flop again
    # scan_out then leaves on core_clk, as the top's chains do in both modes, and the partition's view times it
    # from that clock. The step back off the later root is launched late and caught early, so it holds.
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
    foreach flop $order {
        set inst [lindex $flop 0]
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
    $out_port connect $previous

    # Drop the tie that held scan_out
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    puts "scan: chain $chain holds [llength $order] flops, [llength $late] on a later root ahead of the last"
}
