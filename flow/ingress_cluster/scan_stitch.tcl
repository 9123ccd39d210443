# Top scan chain stitch

# Chain c leaves the top through scan_out[c], which the RTL joins to the
# chain c % 4 of partition u_port{c / 4}. The top's flops are divided by
# the partition nearest in x, cut into one upright band a chain, and put
# between that partition pin and scan_out[c], snaking from north to south.
# SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set row_pitch [expr {round(5.4 * $dbu)}]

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

# Find the partition centres
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ingress_port"} continue
    regexp {u_port(\d+)} [$inst getName] -> port
    set box [$inst getBBox]
    dict set centres $port [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports [dict size $centres]
set per_port [expr {$chains / $ports}]

# Find the cfg_clk root net, behind the cfg_clk_out port buffers
set pin [lindex [[[$block findBTerm cfg_clk_out] getNet] getITerms] 0]
while {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
    set pin [[[$pin getInst] findITerm A] getNet]
    foreach iterm [$pin getITerms] {
        if {[$iterm isOutputSignal]} { set pin $iterm }
    }
}
set cfg_root_name [[$pin getNet] getName]

# Share the scan flops out by nearest partition
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set nearest 0
    dict for {port centre} $centres {
        if {abs($x - $centre) < abs($x - [dict get $centres $nearest])} { set nearest $port }
    }
    dict lappend groups $nearest [list $inst $x $y]
}

for {set port 0} {$port < $ports} {incr port} {
    set by_x [lsort -integer -index 1 [dict get $groups $port]]
    set count [llength $by_x]
    for {set part 0} {$part < $per_port} {incr part} {
        set chain [expr {$port * $per_port + $part}]

        # Snake the band by rows of 5.4 um, north first, core_clk flops ahead of cfg_clk flops
        # In shift the cfg_clk flops get scan_clk later than the core_clk flops, so the chain crosses from
        # core_clk to cfg_clk only once, the way that keeps hold.
        set band {}
        foreach flop [lrange $by_x [expr {$part * $count / $per_port}] [expr {($part + 1) * $count / $per_port - 1}]] {
            lassign $flop inst x y
            set row [expr {$y / $row_pitch}]
            set clock [[$inst findITerm CLK] getNet]
            foreach iterm [$clock getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    set clock [[[$iterm getInst] findITerm CLK] getNet]
                }
            }
            set domain [expr {[$clock getName] eq $cfg_root_name}]
            lappend band [list $inst [expr {$domain * 100000 - $row}] [expr {$row % 2 ? -$x : $x}] $domain]
        }
        set order [lsort -integer -index 1 [lsort -integer -index 2 $band]]

        # Trace scan_out back through the synthesis buffers to the partition pin
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set previous [$out_port getNet]
        if {$previous eq "NULL"} { error "scan: scan_out\[$chain\] has no net" }
        set buffers {}
        while {1} {
            set driver {}
            foreach iterm [$previous getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq {}} { error "scan: no driver behind scan_out\[$chain\]" }
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} break
            if {[llength [$previous getITerms]] + [llength [$previous getBTerms]] != 2} break
            lappend buffers $inst
            set previous [[$inst findITerm A] getNet]
        }
        set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"

        # Drop those buffers, which led the chain to the southwest corner
        $out_port disconnect
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }

        # Lead the partition's chain through the band to scan_out, with a lockup latch where it leaves core_clk
        # The latch opens when the last core_clk flop's clock falls, so the cfg_clk flops take the shifted bit half
        # a scan period later.
        set previous_domain 0
        set lockups 0
        foreach flop $order {
            set inst [lindex $flop 0]
            if {[lindex $flop 3] != $previous_domain && [info exists launching]} {
                set previous [lockup_latch $previous $launching "scan_lockup${chain}_[incr lockups]"]
            }
            set previous_domain [lindex $flop 3]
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
        port_buffer $previous $out_port "scan_out_buffer$chain"
        unset -nocomplain launching
        puts "scan: chain $chain from $source through [llength $order] top flops and $lockups lockup latches,\
            [llength $buffers] buffers dropped"
    }
}
