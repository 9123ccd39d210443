# Top scan flop swap

# Swap the top's flops for scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Read the constraints again, since the swap made new instances
read_sdc $::env(CONSTRAINTS_SDC)

# Put the new pin-side skid buffer flops back in their regions, which the old instances left with them
set skids 0
foreach group [[ord::get_db_block] getGroups] {
    if {![regexp {^egress_skid(\d+)$} [$group getName] -> port]} continue
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_channel$port.u_*_pin_skid.*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr skids
        }
    }
}
puts "scan: $skids pin-side skid buffer flops joined their regions again"
