# Timing ECO on the routed layout

# The flow repairs on estimated wires, which put the egress capture registers tens of ps off sign-off's
# extraction. This round extracts the routed layout as sign-off does, trims or adds hold padding at those
# registers against both corners, and routes the changed nets again.
set results $::env(RESULTS_DIR)
puts "eco: $::env(DESIGN_NAME) from $::env(ECO_INPUT)"

# Load both corners and the routed layout
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $results/$::env(ECO_INPUT)

# Give the cuts the resistance that sign-off's extraction uses
dict for {layer ohms} $::env(ECO_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract once, since the kit has one RC model for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
set spef $results/5_4_eco_extracted.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Read the functional constraints behind the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
proc eco_slacks {when} {
    puts [format "eco: %s, setup %.1f ps (%d ends failing), hold %.1f ps (%d ends failing)" $when \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
}
eco_slacks before

# Note each cell's master, so that only new and resized cells move afterwards
remove_fillers
set block [ord::get_db_block]
set masters {}
set held {}
set rewired_nets {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Trim or add hold padding at the egress capture registers, one cell at a time
# Each egress input meets a plain capture flop at its pin, so its window between setup at SS and hold at FF is
# set by the padding alone. A pad comes off while setup misses and hold keeps its margin with the pad's fast
# delay taken away, and one goes on where hold misses and setup can give the pad's slow delay.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set captures [get_pins -quiet $::env(ECO_CAPTURE_PINS)]
if {![llength $captures]} { error "eco: no capture register pins match $::env(ECO_CAPTURE_PINS)" }
set touched_nets {}
set trimmed 0
set padded 0
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
foreach pin $captures {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    while {$setup < $setup_margin} {
        set driver {}
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq {} || ![string match hold* [$driver getName]] || [llength [[$iterm getNet] getITerms]] != 2} break
        set in [get_pins [pin_name [$driver findITerm A]]]
        set out [get_pins [pin_name [$driver findITerm Y]]]
        set slow [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
        set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
        if {$hold - $fast < $hold_margin} {
            puts [format "eco: %s keeps %s, setup %.1f ps, hold %.1f ps, pad %.1f ps at SS, %.1f ps at FF" \
                [get_full_name $pin] [$driver getName] $setup $hold $slow $fast]
            break
        }
        remove_buffers [list [$driver getName]]
        dict set touched_nets [[$iterm getNet] getName] 1
        set setup [expr {$setup + $slow}]
        set hold [expr {$hold - $fast}]
        incr trimmed
    }
    set pads 0
    while {$hold < $hold_margin && $pads < $::env(ECO_HOLD_PADS_MAX)} {
        if {$setup < $setup_margin + $::env(ECO_HOLD_CELL_DELAY)} break
        set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] -buffer_name hold_eco \
            -net_name hold_eco_net]
        dict set touched_nets [[$iterm getNet] getName] 1
        foreach term [$cell getITerms] {
            if {[$term getNet] ne "NULL"} { dict set touched_nets [[$term getNet] getName] 1 }
        }

        # Count the new pad at the delays that it takes at both corners
        set in [get_pins [pin_name [$cell findITerm A]]]
        set out [get_pins [pin_name [$cell findITerm Y]]]
        set setup [expr {$setup - ([get_property $out arrival_max_rise] - [get_property $in arrival_max_rise])}]
        set hold [expr {$hold + ([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise])}]
        incr pads
        incr padded
    }
    if {$hold < $hold_margin || $setup < $setup_margin} {
        puts [format "eco: %s left at setup %.1f ps and hold %.1f ps with %d new pads" [get_full_name $pin] $setup \
            $hold $pads]
    }
}
puts "eco: [llength $captures] capture registers, $trimmed pads taken off, $padded pads put on"

# Pad the endpoints that miss hold in shift alone, where func setup can give the pads' slow delay
# The shift session listed them with their slack at the worse corner.
set shift_padded 0
set shift_kept 0
if {[info exists ::env(ECO_SHIFT_HOLD_MARGIN)]} {
    set listed [open $results/5_4_eco_shift_hold.txt]
    foreach line [split [string trim [read $listed]] "\n"] {
        if {$line eq ""} continue
        lassign $line name slack
        set pin [get_pins $name]
        set pads [expr {int(ceil(($::env(ECO_SHIFT_HOLD_MARGIN) - $slack) / $::env(ECO_SHIFT_PAD_FAST)))}]
        set setup [get_property $pin slack_max]
        if {$pads > $::env(ECO_SHIFT_PADS_MAX) || $setup < $setup_margin + $pads * $::env(ECO_SHIFT_PAD_SLOW)} {
            puts [format "eco: %s keeps its shift hold of %.1f ps, func setup %.1f ps" $name $slack $setup]
            incr shift_kept
            continue
        }
        for {set pad 0} {$pad < $pads} {incr pad} {
            set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] -buffer_name hold_shift \
                -net_name hold_shift_net]
            foreach term [$cell getITerms] {
                if {[$term getNet] ne "NULL"} { dict set touched_nets [[$term getNet] getName] 1 }
            }
            incr shift_padded
        }
    }
    close $listed
    puts "eco: $shift_padded pads put on for hold in shift, $shift_kept endpoints kept"
}
eco_slacks "after the capture padding (wires of changed nets not yet extracted)"

# Legalize the new and resized cells alone, holding the others where they stand
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net of a changed cell, so that the router draws them again
set rewired 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rewired_nets $net]} continue
        dict set rewired_nets $net 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $rewired_nets $net]} continue
    dict set rewired_nets $net 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: wires of $rewired nets taken off"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill the rows again and save
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
write_db $results/5_route.odb
puts "eco: written $results/5_route.odb"
