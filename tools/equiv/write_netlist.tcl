# Stage netlist for the equivalence check

read_db $::env(EQUIV_DB)

# Leave out cells with supply pins alone, such as taps, fill and decaps
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend supply_only [$master getName] }
    }
}

# Write the netlist
write_verilog -remove_cells $supply_only $::env(EQUIV_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances in the database, written to $::env(EQUIV_NETLIST)"
