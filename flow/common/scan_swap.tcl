# Scan flop swap

# Swap every plain flop for the scan flop of the same drive and threshold,
# and tie its scan enable. Flops named in SCAN_EXCLUDE stay plain and out of
# the chains. ASAP7 has no scan flop with an asynchronous reset, so those
# flops (reset synchronizers) stay plain too.
set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern [regexp -all -inline {\S+} $::env(SCAN_EXCLUDE)] {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} { incr kept; continue }

    # Note the flop's nets, then build its scan twin under the same name
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept kept plain"

# Open every clock gate in shift mode
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    $enable disconnect
    $enable connect $scan_en
    incr gates
}
puts "scan: $gates clock gates opened by scan_en"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
