# Stage checks for integration

set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
set out [open $::env(CHECK_FILE) w]
puts "check: $stage in $mode mode"

# Load the slow corner and the stage's database
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
set block [ord::get_db_block]

# Count constraints that match nothing while the SDC is read
if {![string match {[123]_*} $stage]} {
    set ::clock_tree_built 1
}
set unmatched 0
rename get_ports get_ports_checked
proc get_ports {args} {
    set found [get_ports_checked {*}$args]
    if {[llength $found] == 0 && [lsearch $args -quiet] < 0} {
        incr ::unmatched
        puts "check: no port matches $args"
    }
    return $found
}
rename get_pins get_pins_checked
proc get_pins {args} {
    set found [get_pins_checked {*}$args]
    if {[llength $found] == 0 && [lsearch $args -quiet] < 0} {
        incr ::unmatched
        puts "check: no pin matches $args"
    }
    return $found
}
rename get_cells get_cells_checked
proc get_cells {args} {
    set found [get_cells_checked {*}$args]
    if {[llength $found] == 0 && [lsearch $args -quiet] < 0} {
        incr ::unmatched
        puts "check: no cell matches $args"
    }
    return $found
}
read_sdc $::env(CONSTRAINTS_SDC)
puts $out "unmatched_constraints $unmatched"
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
# A detail-routed database is extracted with the kit's rules and the cut resistances that sign-off's
# extraction uses; earlier stages are estimated
if {[string match {[56]_*} $stage]} {
    dict for {layer ohms} $::env(EXTRACTION_CUT_OHMS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $::env(CHECK_FILE).spef
    read_spef $::env(CHECK_FILE).spef
} else {
    estimate_parasitics -placement
}

# Count unconstrained endpoints
set setup_file $::env(CHECK_FILE).setup
check_setup -verbose -unconstrained_endpoints > $setup_file
set handle [open $setup_file]
set setup_text [read $handle]
close $handle
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $setup_text match unconstrained
puts $out "unconstrained_endpoints $unconstrained"

# Record setup and hold slack
puts $out "setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Check every macro: placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isPlaced]} {
        incr illegal
        puts "check: macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
        puts "check: macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        incr illegal
        puts "check: macro [$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] other bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            incr illegal
            puts "check: macros $name and $other overlap"
        }
    }
}
puts $out "macros [llength $macros]"
puts $out "illegal_macros $illegal"

# Check that every supply pin is on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "check: supply pin [$inst getName]/[$mterm getName] is not on a supply net"
            }
        }
    }
}
puts $out "unconnected_supply_pins $unconnected"

# Count signal nets without wires once the design is routed
set unrouted 0
if {[string match {[56]_*} $stage]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 10} {
                puts "check: net [$net getName] has no wire"
            }
        }
    }
}
puts $out "unrouted_nets $unrouted"
close $out
puts "check: written $::env(CHECK_FILE)"
