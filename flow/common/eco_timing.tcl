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

# Extract once for both corners, since the kit has one RC model for every corner
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
    extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
eco_extract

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
# delay taken away, and one goes on where hold misses and setup can give the pad's slow delay. Each pad is the
# first of ECO_HOLD_CELLS whose measured slow delay setup can give.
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
        set kept {}
        foreach master $::env(ECO_HOLD_CELLS) {
            set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name hold_eco \
                -net_name hold_eco_net]

            # Measure the new pad at both corners, and take it off again if setup cannot give its delay
            set in [get_pins [pin_name [$cell findITerm A]]]
            set out [get_pins [pin_name [$cell findITerm Y]]]
            set slow [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
            set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
            if {$setup - $slow >= $setup_margin} {
                set kept $cell
                break
            }
            remove_buffers [list [$cell getName]]
        }
        dict set touched_nets [[$iterm getNet] getName] 1
        if {$kept eq {}} break
        foreach term [$kept getITerms] {
            if {[$term getNet] ne "NULL"} { dict set touched_nets [[$term getNet] getName] 1 }
        }
        set setup [expr {$setup - $slow}]
        set hold [expr {$hold + $fast}]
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
# The shift session listed them with their slack at the worse corner. Each pad is the first of
# ECO_SHIFT_PAD_CELLS whose slow delay, measured once it is in, func setup can give; its fast delay counts
# toward the shift hold, up to ECO_SHIFT_PADS_MAX pads an endpoint. The egress capture registers are left to
# their own padding above: their window between func setup and hold is a few ps wide, and shift pads there took
# func setup below the margin once routed.
set shift_padded 0
set shift_kept 0
if {[info exists ::env(ECO_SHIFT_HOLD_MARGIN)]} {
    set listed [open $results/5_4_eco_shift_hold.txt]
    foreach line [split [string trim [read $listed]] "\n"] {
        if {$line eq ""} continue
        lassign $line name slack
        set pin [get_pins $name]
        if {[lsearch -exact $captures $pin] >= 0} continue
        set setup [get_property $pin slack_max]
        set pads 0
        while {$slack < $::env(ECO_SHIFT_HOLD_MARGIN) && $pads < $::env(ECO_SHIFT_PADS_MAX)} {
            set kept {}
            foreach pad_cell $::env(ECO_SHIFT_PAD_CELLS) {
                set cell [insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] -buffer_name hold_shift \
                    -net_name hold_shift_net]
                set in [get_pins [pin_name [$cell findITerm A]]]
                set out [get_pins [pin_name [$cell findITerm Y]]]
                set slow [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
                set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
                if {$setup - $slow >= $setup_margin} {
                    set kept $cell
                    break
                }
                remove_buffers [list [$cell getName]]
            }
            if {$kept eq {}} break
            foreach term [$kept getITerms] {
                if {[$term getNet] ne "NULL"} { dict set touched_nets [[$term getNet] getName] 1 }
            }
            set setup [expr {$setup - $slow}]
            set slack [expr {$slack + $fast}]
            incr pads
            incr shift_padded
        }
        if {$slack < $::env(ECO_SHIFT_HOLD_MARGIN)} {
            puts [format "eco: %s keeps a shift hold of %.1f ps with %d pads, func setup %.1f ps" $name $slack $pads \
                $setup]
            incr shift_kept
        }
    }
    close $listed
    puts "eco: $shift_padded pads put on for hold in shift, $shift_kept endpoints kept"
}
eco_slacks "after the capture padding (wires of changed nets not yet extracted)"

# Legalize the new and resized cells alone, route what changed, and note the cells again for the next round
proc eco_commit {} {
    global masters touched_nets
    set block [ord::get_db_block]
    set changed {}
    set held {}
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

    # Take the wires off every net of a changed cell and every touched net, so that the router draws them again
    set rewired_nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set rewired_nets [$net getName] 1
        }
    }
    foreach name [dict keys $touched_nets] {
        dict set rewired_nets $name 1
    }
    set rewired 0
    foreach name [dict keys $rewired_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "eco: wires of $rewired nets taken off"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set touched_nets {}
}

# Clock the late port registers from one stage higher, judged at both corners
# Port budgets count from the mean clock arrival at the port registers of each clock, at every corner. A register
# clocked more than ECO_PORT_LATE ps after that mean at SS, or at FF, takes its clock from the net ahead of its
# leaf buffer, which the tree's own buffer drives, when that brings it nearer the mean at both corners. The fast
# corner's figure is the early arrival's distance from its mean times ECO_PORT_FAST_SCALE, the SDC's late derate
# over its early one, since the session holds the fast corner's early arrivals alone. A wire-heavy branch speeds
# up less from SS to FF than the mean: gated egress output registers 27.8 ps after the mean at SS came 38.3 ps
# after it at FF. A register that a clock gate drives cannot leave its gate, so the buffer that drives the gate
# takes its clock one stage higher instead, where that brings the port registers below it nearer the mean at both
# corners; moving the gates alone onto the net above loaded that net's leaf with 27 pins and made them later.
# The capture registers, clocked early on purpose, count in neither the mean nor the moves.
proc eco_register_clock {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} { return {} }
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return {} }
    return [list $inst $clock]
}
proc eco_net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return {}
}
# The distance of a pin's clock arrival from its clock's mean at SS and at FF
proc eco_port_late {iterm domain} {
    global means_slow means_fast
    set pin [get_pins [pin_name $iterm]]
    return [list [expr {[get_property $pin arrival_max_rise] - [dict get $means_slow $domain]}] \
        [expr {([get_property $pin arrival_min_rise] - [dict get $means_fast $domain]) * $::env(ECO_PORT_FAST_SCALE)}]]
}
proc eco_port_worst {late} {
    return [expr {max(abs([lindex $late 0]), abs([lindex $late 1]))}]
}
# The gain at SS and at FF of clocking a pin from the net ahead of a buffer in place of the buffer's own net
proc eco_port_gain {iterm buffer} {
    set here [get_pins [pin_name $iterm]]
    set ahead [get_pins [pin_name [$buffer findITerm A]]]
    return [list [expr {[get_property $here arrival_max_rise] - [get_property $ahead arrival_max_rise]}] \
        [expr {([get_property $here arrival_min_rise] - [get_property $ahead arrival_min_rise]) * \
            $::env(ECO_PORT_FAST_SCALE)}]]
}
# The registers that a clock net reaches through buffers, inverters and clock gates
proc eco_clock_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[regexp {^(BUF|CKINV|INV|HB|ICG)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[[$term getMTerm] getName] eq "CLK"} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}
# The fast clock arrival of each register before its clock moved, for the hold padding of its outputs' ends below
set moved_clocks {}
proc eco_note_clock {inst} {
    global moved_clocks
    if {[dict exists $moved_clocks [$inst getName]]} return
    dict set moved_clocks [$inst getName] [get_property [get_pins [pin_name [$inst findITerm CLK]]] arrival_min_rise]
}
set capture_insts {}
foreach pin $captures {
    dict set capture_insts [[[[ord::get_db_block] findITerm [get_full_name $pin]] getInst] getName] 1
}
set moved_total 0
set lifted_total 0
for {set pass 1} {$pass <= $::env(ECO_PORT_PASSES)} {incr pass} {
set port_registers {}
foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
        [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
    set found [eco_register_clock $pin]
    if {$found eq {}} continue
    lassign $found inst clock
    if {[dict exists $capture_insts [$inst getName]]} continue
    set name [get_full_name [get_pins [pin_name $clock]]]
    set domains [get_property [get_pins $name] clock_domains]
    if {[llength $domains] != 1} continue
    dict set port_registers [$inst getName] [list $inst $clock [get_full_name [lindex $domains 0]]]
}
set arrivals {}
set fast_arrivals {}
dict for {name item} $port_registers {
    lassign $item inst clock domain
    dict lappend arrivals $domain [get_property [get_pins [pin_name $clock]] arrival_max_rise]
    dict lappend fast_arrivals $domain [get_property [get_pins [pin_name $clock]] arrival_min_rise]
}
set moved 0
set lifted 0
set means_slow {}
set means_fast {}
dict for {domain values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set fast [dict get $fast_arrivals $domain]
    set mean_fast [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
    puts [format "eco: %d port registers of %s, clocked %.1f to %.1f ps at SS, mean %.1f ps; %.1f to %.1f ps at FF\
        (early), mean %.1f ps" [llength $values] $domain [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $mean [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $mean_fast]
    dict set means_slow $domain $mean
    dict set means_fast $domain $mean_fast
}
set handled {}
dict for {name item} $port_registers {
    lassign $item inst clock domain
    if {[dict exists $handled $name]} continue
    set distance [eco_port_late $clock $domain]
    if {max([lindex $distance 0], [lindex $distance 1]) <= $::env(ECO_PORT_LATE)} continue
    set leaf [$clock getNet]
    set buffer [eco_net_driver $leaf]
    set text [format "%s clocked %.1f ps (SS) and %.1f ps (FF) after the %s mean" $name {*}$distance $domain]
    if {$buffer ne {} && [regexp {^BUF} [[$buffer getMaster] getName]]} {
        # The port registers on the leaf move together: those left behind came later once the net ahead carried
        # the others, up to 39 ps after the mean at FF in sign-off against 31 ps for those moved
        set gain [eco_port_gain $clock $buffer]
        set group {}
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} continue
            set sink [[$term getInst] getName]
            if {[dict exists $port_registers $sink] && ![dict exists $handled $sink]} { lappend group $sink }
        }
        set worst_before 0
        set worst_after 0
        foreach sink $group {
            lassign [dict get $port_registers $sink] sink_inst sink_clock sink_domain
            set sink_late [eco_port_late $sink_clock $sink_domain]
            set worst_before [expr {max($worst_before, [eco_port_worst $sink_late])}]
            set worst_after [expr {max($worst_after, [eco_port_worst [list [expr {[lindex $sink_late 0] - [lindex $gain 0]}] \
                [expr {[lindex $sink_late 1] - [lindex $gain 1]}]]])}]
        }
        if {$worst_after >= $worst_before} continue
        set parent [[$buffer findITerm A] getNet]
        foreach sink $group {
            lassign [dict get $port_registers $sink] sink_inst sink_clock sink_domain
            eco_note_clock $sink_inst
            $sink_clock disconnect
            $sink_clock connect $parent
            dict set handled $sink 1
        }
        dict set touched_nets [$leaf getName] 1
        dict set touched_nets [$parent getName] 1
        incr moved [llength $group]
        # A leaf buffer left without loads goes, with its net
        set loads 0
        foreach term [$leaf getITerms] {
            if {![$term isOutputSignal]} { incr loads }
        }
        set removed ""
        if {$loads == 0} {
            set removed ", and its buffer [$buffer getName] taken off"
            dict unset touched_nets [$leaf getName]
            $buffer setDoNotTouch 0
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
        }
        puts [format "eco: %s, moved with %d port registers of its leaf to %s (%.1f ps and %.1f ps ahead of it there),\
            %.1f ps from the mean at worst, from %.1f ps%s" $text [llength $group] [$parent getName] {*}$gain \
            $worst_after $worst_before $removed]
        continue
    }
    if {$buffer eq {} || ![regexp {^ICG} [[$buffer getMaster] getName]]} {
        puts "eco: $text, behind no leaf buffer or clock gate"
        continue
    }

    # Behind a clock gate: lift the buffer that drives the gate above its own driver
    set gate $buffer
    set gate_net [[$gate findITerm CLK] getNet]
    set buffer [eco_net_driver $gate_net]
    if {$buffer eq {} || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        puts "eco: $text, behind gate [$gate getName], which no buffer drives"
        continue
    }
    set above [eco_net_driver [[$buffer findITerm A] getNet]]
    if {$above eq {} || ![regexp {^BUF} [[$above getMaster] getName]]} {
        puts "eco: $text, behind gate [$gate getName] and buffer [$buffer getName], which no buffer drives"
        continue
    }
    set gain [eco_port_gain [$buffer findITerm A] $above]
    set below {}
    foreach sink [eco_clock_sinks $gate_net] {
        if {[dict exists $port_registers $sink]} { lappend below $sink }
    }
    set worst_before 0
    set worst_after 0
    foreach sink $below {
        lassign [dict get $port_registers $sink] sink_inst sink_clock sink_domain
        set sink_late [eco_port_late $sink_clock $sink_domain]
        set worst_before [expr {max($worst_before, [eco_port_worst $sink_late])}]
        set worst_after [expr {max($worst_after, [eco_port_worst [list [expr {[lindex $sink_late 0] - [lindex $gain 0]}] \
            [expr {[lindex $sink_late 1] - [lindex $gain 1]}]]])}]
        dict set handled $sink 1
    }
    if {$worst_after >= $worst_before} {
        puts [format "eco: %s, behind gate %s; lifting %s would leave %.1f ps against %.1f ps" $text [$gate getName] \
            [$buffer getName] $worst_after $worst_before]
        continue
    }
    set from [[$buffer findITerm A] getNet]
    set to [[$above findITerm A] getNet]
    foreach sink [eco_clock_sinks $gate_net] {
        eco_note_clock [[ord::get_db_block] findInst $sink]
    }
    # The tree stage holds its buffers from repair; the hold is lifted for the move alone
    set held_buffer [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $to
    $buffer setDoNotTouch $held_buffer
    dict set touched_nets [$from getName] 1
    dict set touched_nets [$to getName] 1
    puts [format "eco: %s, behind gate %s; its buffer %s moved from %s to %s (%.1f ps and %.1f ps ahead of it there),\
        %d port registers below it at %.1f ps from the mean at worst, from %.1f ps" $text [$gate getName] \
        [$buffer getName] [$from getName] [$to getName] {*}$gain [llength $below] $worst_after $worst_before]
    incr lifted
}
puts "eco: pass $pass, $moved late port registers clocked one stage higher, $lifted buffers ahead of clock gates\
    lifted a stage"
incr moved_total $moved
incr lifted_total $lifted
if {$moved + $lifted == 0} break
# Route and extract the moves, so that the next pass reads the wires and loads that they brought
if {$pass < $::env(ECO_PORT_PASSES)} {
    eco_commit
    eco_extract
    eco_slacks "after pass $pass of the late port registers, extracted"
}
}

# Give each register clock pin whose slew exceeds ECO_CLOCK_SLEW ps at SS a buffer of its own beside it
# A long branch of the trunk to one register leaves its clock pin a slow edge, which the clock buffer restores.
set slew_buffers 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
    set found [eco_register_clock $pin]
    if {$found eq {}} continue
    lassign $found inst clock
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set net [$clock getNet]
    if {[llength [$net getITerms]] > 6} continue
    set location [$inst getLocation]
    set cell [insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [list $pin] -location \
        [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name clock_slew -net_name clock_slew_net]
    foreach term [$cell getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
            [$term getNet] setSigType CLOCK
            dict set touched_nets [[$term getNet] getName] 1
        }
    }
    puts [format "eco: %s took its clock at %.1f ps of slew at SS; %s now drives it" [get_full_name $pin] $slew \
        [$cell getName]]
    incr slew_buffers
}
puts "eco: $slew_buffers clock buffers for slow clock pins"

# Take delay off the paths that still miss setup
# Flow repair leaves long nets with chains of small repeaters, a few of them stacked at one spot, and hold pads on
# D pins that a slow path shares with a short one. Walking each failing path, a buffer comes off where it drives
# one load, its driver is a cell that drives it alone (or one of drive ECO_GATE_DRIVE or more whose other loads
# have ECO_SIDE_SLACK ps of setup beyond the margin), the net that the driver then takes spans at most
# ECO_MERGE_UM um (ECO_STACK_UM um where the driver is a gate of drive below ECO_GATE_DRIVE, since such a gate
# that drove the buffer's wire was seen to lose more than the buffer took), and hold keeps its margin at both
# corners in func and in shift with the buffer's fast delay taken away. Buffers on the shortest merged spans go
# first; each counts ECO_MERGE_CREDIT of its delay on the path until the next extraction measures it.
set shift_slack {}
if {[file exists $results/5_4_eco_shift_slack.txt]} {
    set listed [open $results/5_4_eco_shift_slack.txt]
    foreach line [split [string trim [read $listed]] "\n"] {
        if {$line ne ""} { dict set shift_slack [lindex $line 0] [lindex $line 1] }
    }
    close $listed
} elseif {[info exists ::env(ECO_SHIFT_HOLD_MARGIN)]} {
    error "eco: the shift session wrote no 5_4_eco_shift_slack.txt"
}
proc eco_location {iterm} {
    return [[$iterm getInst] getLocation]
}
proc eco_buffer_check {inst} {
    # Returns the merged span in um, or a reason for keeping the buffer
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "not a free buffer" }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL"} { return "unconnected" }
    if {[$in getSigType] ne "SIGNAL" || [$out getSigType] ne "SIGNAL"} { return "not a signal" }
    if {[llength [$in getBTerms]] || [llength [$out getBTerms]]} { return "it meets a port" }
    if {[llength [$out getITerms]] != 2} { return "it drives more than one load" }
    set driver {}
    foreach term [$in getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq {} || ![[[$driver getInst] getMaster] isCore]} { return "driven by a block" }
    set strong [expr {[eco_drive [$driver getInst]] >= $::env(ECO_GATE_DRIVE)}]

    # A driver with other loads keeps them only where it is strong and they have setup to spare
    if {[llength [$in getITerms]] != 2} {
        if {!$strong} { return "its driver drives more" }
        foreach term [$in getITerms] {
            if {$term eq $driver || [$term getInst] eq $inst} continue
            set side [get_property [get_pins [pin_name $term]] slack_max]
            if {$side < $::env(ECO_SETUP_MARGIN) + $::env(ECO_SIDE_SLACK)} {
                return "its driver's other loads are short"
            }
        }
    }
    set xs {}
    set ys {}
    foreach term [concat [$in getITerms] [$out getITerms]] {
        if {[$term getInst] eq $inst} continue
        lassign [eco_location $term] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span > $::env(ECO_MERGE_UM)} { return [format "span of %.1f um" $span] }
    if {$span > $::env(ECO_STACK_UM) && !$strong && ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return "a weak gate would drive the span"
    }
    return $span
}
proc eco_drive {inst} {
    # The drive of a cell, as the number after the x in its master's name (0 for fractions)
    if {[regexp {x([0-9]+)[a-z]*_ASAP7} [[$inst getMaster] getName] -> drive]} { return $drive }
    return 0
}
proc eco_register_pins {inst} {
    # The register's signal inputs and outputs, as timing pins
    set outputs {}
    set inputs {}
    set clock [$inst findITerm CLK]
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
        if {[$term isOutputSignal]} { lappend outputs [get_pins [pin_name $term]] }
        if {[$term isInputSignal] && $term ne $clock} { lappend inputs [get_pins [pin_name $term]] }
    }
    return [list $inputs $outputs]
}
proc eco_worst {pins property} {
    set worst 1e9
    foreach pin $pins { set worst [expr {min($worst, [get_property $pin $property])}] }
    return $worst
}
proc eco_shift_worst {pins} {
    global shift_slack
    set worst 1e9
    foreach pin $pins {
        set key [get_full_name $pin]
        if {[dict exists $shift_slack $key]} { set worst [expr {min($worst, [dict get $shift_slack $key])}] }
    }
    return $worst
}
proc eco_swap_check {inst} {
    # Returns the faster master of the same footprint, or a reason for keeping the cell
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || ![$master isCore] || [regexp {^(ICG|DHL|DLL)} [$master getName]]} {
        return "not a free gate"
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} { return "already the fastest" }
    set faster [[ord::get_db] findMaster ${stem}$::env(ECO_SWAP_VT)]
    if {$faster eq "NULL"} { return "no faster master" }
    return $faster
}
proc eco_recover_setup {round} {
    global setup_margin hold_margin shift_slack masters
    set recover_margin $::env(ECO_RECOVER_MARGIN)
    set block [ord::get_db_block]
    set removed 0
    set swapped 0
    set left 0
    set paths [find_timing_paths -path_delay max -slack_max $recover_margin -group_path_count 100000 \
        -endpoint_path_count 1]
    # Read every path before the first edit, since an edit deletes the pins that later paths hold
    set failing {}
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set need [expr {$recover_margin - [get_property $path slack]}]

        # The buffers on the path, with their delay along it
        set candidates {}
        set swaps {}
        set last_iterm NULL
        set last_arrival 0
        foreach point [get_property $path points] {
            set iterm [$block findITerm [get_full_name [get_property $point pin]]]
            set arrival [get_property $point arrival]

            # The register that launches the path counts its clock-to-output delay
            if {$last_iterm eq "NULL" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
                set clock [[$iterm getInst] findITerm CLK]
                if {$clock ne "NULL"} {
                    lappend swaps [list [[$iterm getInst] getName] \
                        [expr {$arrival - [get_property [get_pins [pin_name $clock]] arrival_max_rise]}]]
                }
            }
            if {$iterm ne "NULL" && $last_iterm ne "NULL" && [$iterm isOutputSignal]
                    && [$iterm getInst] eq [$last_iterm getInst]} {
                set inst [$iterm getInst]
                set span [eco_buffer_check $inst]
                if {[string is double -strict $span]} {
                    lappend candidates [list [$inst getName] $span [expr {$arrival - $last_arrival}]]
                } else {
                    lappend swaps [list [$inst getName] [expr {$arrival - $last_arrival}]]
                }
            }
            set last_iterm $iterm
            set last_arrival $arrival
        }

        # The register at the end of the path counts ECO_SWAP_SETUP ps, for its setup time
        if {$last_iterm ne "NULL" && [[$last_iterm getInst] findITerm CLK] ne "NULL"} {
            lappend swaps [list [[$last_iterm getInst] getName] $::env(ECO_SWAP_SETUP)]
        }
        lappend failing [list $endpoint $need $candidates $swaps]
    }

    foreach item $failing {
        lassign $item endpoint need candidates swaps
        foreach candidate [lsort -real -index 1 $candidates] {
            if {$need <= 0} break
            lassign $candidate name span delay
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string is double -strict [eco_buffer_check $inst]]} continue
            set in [get_pins [pin_name [$inst findITerm A]]]
            set out [get_pins [pin_name [$inst findITerm Y]]]
            set fast [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise], \
                [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
            if {[get_property $out slack_min] - $fast < $hold_margin} continue
            set ends [lmap end [get_fanout -from $out -endpoints_only -flat] {get_full_name $end}]
            set short 0
            foreach end $ends {
                if {[dict exists $shift_slack $end] && [dict get $shift_slack $end] - $fast < $hold_margin} {
                    set short 1
                }
            }
            if {$short} continue
            foreach end $ends {
                if {[dict exists $shift_slack $end]} {
                    dict set shift_slack $end [expr {[dict get $shift_slack $end] - $fast}]
                }
            }
            remove_buffers [list $name]
            puts [format "eco: round %d, %s off (%.1f um merged, %.1f ps on the path to %s)" $round $name $span \
                $delay $endpoint]
            set need [expr {$need - $::env(ECO_MERGE_CREDIT) * $delay}]
            incr removed
        }

        # Then gates of the slower threshold voltages take the faster one in the same footprint, slowest first;
        # the register that launches the path is one of them. Each counts ECO_SWAP_CREDIT of its delay on the
        # path, and hold gives up ECO_SWAP_CREDIT_FAST of the cell's fast delay. A stronger drive was tried as
        # well and lost more than it took (larger cells moved away and loaded the gate ahead), so sizes stay.
        foreach kind {swap} {
            foreach swap [lsort -real -decreasing -index 1 $swaps] {
                if {$need <= 0} break
                lassign $swap name delay
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set faster [eco_${kind}_check $inst]
                if {[llength $faster] != 1} continue
                set out {}
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} { set out [get_pins [pin_name $term]] }
                }
                if {$out eq {}} continue
                set fast 0
                foreach term [$inst getITerms] {
                    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
                    set in [get_pins [pin_name $term]]
                    set rise [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
                    set fall [expr {[get_property $out arrival_min_fall] - [get_property $in arrival_min_fall]}]
                    set fast [expr {max($fast, $rise, $fall)}]
                }
                set fast [expr {$::env(ECO_SWAP_CREDIT_FAST) * $fast}]
                if {[get_property $out slack_min] - $fast < $hold_margin} continue

                # A register's own inputs keep ECO_SWAP_HOLD ps of hold beyond the margin, since the faster
                # master's hold time differs
                if {[$inst findITerm CLK] ne "NULL"} {
                    lassign [eco_register_pins $inst] inputs outputs
                    if {[eco_worst $inputs slack_min] < $hold_margin + $::env(ECO_SWAP_HOLD)
                            || [eco_shift_worst $inputs] < $hold_margin + $::env(ECO_SWAP_HOLD)} continue
                }
                set ends [lmap end [get_fanout -from $out -endpoints_only -flat] {get_full_name $end}]
                set short 0
                foreach end $ends {
                    if {[dict exists $shift_slack $end] && [dict get $shift_slack $end] - $fast < $hold_margin} {
                        set short 1
                    }
                }
                if {$short} continue
                foreach end $ends {
                    if {[dict exists $shift_slack $end]} {
                        dict set shift_slack $end [expr {[dict get $shift_slack $end] - $fast}]
                    }
                }
                set from [[$inst getMaster] getName]
                $inst swapMaster $faster

                # A new threshold voltage keeps the footprint and its wires; a new drive is placed and wired again
                if {$kind eq "swap"} { dict set masters $name [$faster getName] }
                puts [format "eco: round %d, %s from %s to %s (%.1f ps on the path to %s)" $round $name $from \
                    [$faster getName] $delay $endpoint]
                set need [expr {$need - $::env(ECO_SWAP_CREDIT) * $delay}]
                incr swapped
            }
        }
        if {$need > 0} {
            puts [format "eco: round %d, %s short of %.1f ps after its free buffers" $round $endpoint $need]
            incr left
        }
    }
    puts "eco: round $round, [llength $failing] ends short of setup, $removed buffers taken off, $swapped gates\
        swapped, $left left short"
    return [list [llength $failing] [expr {$removed + $swapped}]]
}

# Pad the ends that the moved clocks leave short of hold
# A register clocked one stage higher launches earlier, by up to 30 ps at FF, and the short paths from it, scan
# paths among them, lose that much hold: three scan inputs behind moved egress output registers ended 3.2 ps short
# at FF in func and in shift at sign-off. Each end of a moved register's outputs takes the largest lead among its
# moved launch registers off its shift hold, and where that or its func hold (measured with the moved clocks)
# falls below its margin, it takes pads of ECO_SHIFT_PAD_CELLS, each the first whose slow delay func setup can
# give, up to ECO_SHIFT_PADS_MAX. The egress capture registers keep their own padding.
set end_leads {}
dict for {name before} $moved_clocks {
    set inst [$block findInst $name]
    set lead [expr {$before - [get_property [get_pins [pin_name [$inst findITerm CLK]]] arrival_min_rise]}]
    if {$lead <= 0} continue
    lassign [eco_register_pins $inst] inputs outputs
    foreach out $outputs {
        foreach end [get_fanout -from $out -endpoints_only -flat] {
            set key [get_full_name $end]
            if {![dict exists $end_leads $key] || [dict get $end_leads $key] < $lead} { dict set end_leads $key $lead }
        }
    }
}
set moved_padded 0
set moved_kept 0
dict for {key lead} $end_leads {
    # Output ports keep their budgets' margins and take no pads here
    set pin [get_pins -quiet $key]
    if {$pin eq {} || [lsearch -exact $captures $pin] >= 0} continue
    set shift 1e9
    if {[dict exists $shift_slack $key]} {
        set shift [expr {[dict get $shift_slack $key] - $lead}]
        dict set shift_slack $key $shift
    }
    set func [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set pads 0
    while {($func < $hold_margin || $shift < $::env(ECO_SHIFT_HOLD_MARGIN)) && $pads < $::env(ECO_SHIFT_PADS_MAX)} {
        set kept {}
        foreach pad_cell $::env(ECO_SHIFT_PAD_CELLS) {
            set cell [insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] -buffer_name hold_moved \
                -net_name hold_moved_net]
            set in [get_pins [pin_name [$cell findITerm A]]]
            set out [get_pins [pin_name [$cell findITerm Y]]]
            set slow [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
            set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
            if {$setup - $slow >= $setup_margin} {
                set kept $cell
                break
            }
            remove_buffers [list [$cell getName]]
        }
        if {$kept eq {}} break
        foreach term [$kept getITerms] {
            if {[$term getNet] ne "NULL"} { dict set touched_nets [[$term getNet] getName] 1 }
        }
        set setup [get_property $pin slack_max]
        set func [get_property $pin slack_min]
        if {$shift < 1e9} {
            set shift [expr {$shift + $fast}]
            dict set shift_slack $key $shift
        }
        incr pads
        incr moved_padded
    }
    if {$func < $hold_margin || $shift < $::env(ECO_SHIFT_HOLD_MARGIN)} {
        puts [format "eco: %s, behind a moved clock (%.1f ps earlier at FF), keeps a hold of %.1f ps in func and\
            %.1f ps in shift with %d pads, setup %.1f ps" $key $lead $func $shift $pads $setup]
        incr moved_kept
    } elseif {$pads} {
        puts [format "eco: %s, behind a moved clock (%.1f ps earlier at FF), %d pads, hold %.1f ps in func and\
            %.1f ps in shift, setup %.1f ps" $key $lead $pads $func $shift $setup]
    }
}
puts "eco: [dict size $end_leads] ends behind moved clocks, $moved_padded pads put on for hold, $moved_kept ends kept"

# Rounds: recover setup on the current extraction, route, and extract again
set rounds $::env(ECO_SETUP_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [eco_recover_setup $round] failing changed
    if {$changed == 0 && $round > 1} break
    eco_commit
    eco_extract
    eco_slacks "after round $round, extracted"
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 12 -sort_by_slack] {
        puts [format "eco: round %d, %.1f ps at %s" $round [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
# Clock the registers that still miss setup a buffer later, where their outputs' setup and their inputs' hold
# in func and in shift can give its delay (the slowest of ECO_SKEW_CELLS that they can) and the clock stays at
# or below ECO_CLOCK_CEILING ps at SS, or else the register that launches the path one stage earlier
# The buffer goes beside the register on its clock pin, and is taken off again when its measured delay leaves the
# output paths short; a launch register goes back to its leaf when its lead leaves its own paths short.
# Moving a register to a later leaf nearby was tried too: the leaf's wire made it later than its buffer's
# arrival told, and its outputs then missed by up to 17 ps, so registers stay on their leaves.
set skewed 0
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SKEW_BELOW) -group_path_count 100000 \
        -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set found [eco_register_clock $pin]
    if {$found eq {}} continue
    lassign $found inst clock
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[dict exists $capture_insts $name] || [dict exists $port_registers $name]} continue
    lappend late [list $name [get_full_name $pin] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
if {![info exists late]} { set late {} }
set launched 0
foreach item $late {
    lassign $item name endpoint slack start
    set inst [$block findInst $name]

    set clock [$inst findITerm CLK]
    set clock_pin [get_pins [pin_name $clock]]
    lassign [eco_register_pins $inst] inputs outputs
    set before_max [get_property $clock_pin arrival_max_rise]
    set before_min [get_property $clock_pin arrival_min_rise]
    set location [$inst getLocation]
    set kept {}
    foreach buffer_cell $::env(ECO_SKEW_CELLS) {
        set cell [insert_buffer -buffer_cell $buffer_cell -load_pins [list $clock_pin] -location \
            [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
            -buffer_name clock_skew -net_name clock_skew_net]
        set slow [expr {[get_property $clock_pin arrival_max_rise] - $before_max}]
        set fast [expr {[get_property $clock_pin arrival_min_rise] - $before_min}]
        set worst_out [eco_worst $outputs slack_max]
        set worst_in [eco_worst $inputs slack_min]
        set shift_in [eco_shift_worst $inputs]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$worst_out >= $setup_margin && $worst_in >= $hold_margin && $shift_in - $fast >= $hold_margin
                && $arrival <= $::env(ECO_CLOCK_CEILING)} {
            set kept $cell
            break
        }
        remove_buffers [list [$cell getName]]
        puts [format "eco: %s keeps its clock (%.1f ps later at SS by %s would leave outputs %.1f ps, inputs' hold\
            %.1f ps, shift hold %.1f ps, clock at %.1f ps)" $endpoint $slow $buffer_cell $worst_out $worst_in \
            [expr {$shift_in - $fast}] $arrival]
    }
    if {$kept eq {}} {

        # Else clock the register that launches the path one stage higher, as for the late port registers, where
        # its own inputs' setup and its outputs' hold in func and in shift can give the lead
        set found [eco_register_clock [get_pins $start]]
        if {$found eq {}} continue
        lassign $found source source_clock
        if {![regexp {^(DFF|SDF)} [[$source getMaster] getName]] || [dict exists $capture_insts [$source getName]]
                || [dict exists $port_registers [$source getName]]} continue
        set leaf [$source_clock getNet]
        set buffer {}
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} { set buffer [$term getInst] }
        }
        if {$buffer eq {} || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
        set parent [[$buffer findITerm A] getNet]
        set source_pin [get_pins [pin_name $source_clock]]
        set before_max [get_property $source_pin arrival_max_rise]
        set before_min [get_property $source_pin arrival_min_rise]
        $source_clock disconnect
        $source_clock connect $parent
        set lead [expr {$before_max - [get_property $source_pin arrival_max_rise]}]
        set lead_fast [expr {$before_min - [get_property $source_pin arrival_min_rise]}]
        lassign [eco_register_pins $source] source_inputs source_outputs
        set ends {}
        foreach out $source_outputs {
            set ends [concat $ends [get_fanout -from $out -endpoints_only -flat]]
        }
        set in_setup [eco_worst $source_inputs slack_max]
        set out_hold [eco_worst $source_outputs slack_min]
        set out_shift [eco_shift_worst $ends]
        if {$in_setup < $setup_margin || $out_hold < $hold_margin || $out_shift - $lead_fast < $hold_margin} {
            $source_clock disconnect
            $source_clock connect $leaf
            puts [format "eco: %s keeps its clock as well (%.1f ps earlier would leave inputs %.1f ps,\
                outputs' hold %.1f ps, shift hold %.1f ps)" [$source getName] $lead $in_setup $out_hold \
                [expr {$out_shift - $lead_fast}]]
            continue
        }
        foreach end $ends {
            set key [get_full_name $end]
            if {[dict exists $shift_slack $key]} {
                dict set shift_slack $key [expr {[dict get $shift_slack $key] - $lead_fast}]
            }
        }
        dict set touched_nets [$leaf getName] 1
        dict set touched_nets [$parent getName] 1
        puts [format "eco: %s at %.1f ps launched %.1f ps earlier at SS (%.1f ps at FF) from %s" $endpoint $slack \
            $lead $lead_fast [$parent getName]]
        incr launched
        continue
    }
    foreach term [$cell getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
            [$term getNet] setSigType CLOCK
        }
    }
    foreach in $inputs {
        set key [get_full_name $in]
        if {[dict exists $shift_slack $key]} { dict set shift_slack $key [expr {[dict get $shift_slack $key] - $fast}] }
    }
    puts [format "eco: %s at %.1f ps clocked %.1f ps later at SS (%.1f ps at FF) by %s" $endpoint $slack $slow $fast \
        [$cell getName]]
    incr skewed
}
puts "eco: $skewed registers clocked later and $launched launched earlier for setup"
if {$skewed || $launched} {
    eco_commit
    eco_extract
    eco_slacks "after the later clocks, extracted"
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 12 -sort_by_slack] {
        puts [format "eco: %.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

# Take a pad off each egress capture register that the extracted layout leaves short of setup, where hold keeps
# its margin without the pad, or else put the pad on ECO_SWAP_VT
# The padding above counts the pads on estimated wires, and once extracted a register padded there ended 1.7 ps
# short of setup, which sign-off read as 0.6 ps.
set trimmed_late 0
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
            # The pad to swap is the nearest one up the chain of single pads that is not yet on ECO_SWAP_VT: the
            # pad at the pin often is, and the register then kept a miss of 1.8 ps at sign-off
            set faster_master "NULL"
            set pad $driver
            while {$pad ne {}} {
                set master [[$pad getMaster] getName]
                regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$::env(ECO_SWAP_VT)" faster
                if {$faster ne $master} {
                    set faster_master [[ord::get_db] findMaster $faster]
                    break
                }
                set up [eco_net_driver [[$pad findITerm A] getNet]]
                if {$up eq {} || ![string match hold* [$up getName]] || \
                        [llength [[[$up findITerm Y] getNet] getITerms]] != 2} { set up {} }
                set pad $up
            }
            if {$faster_master eq "NULL"} break
            set driver $pad
            set in [get_pins [pin_name [$driver findITerm A]]]
            set out [get_pins [pin_name [$driver findITerm Y]]]
            set slow [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
            set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
            $driver swapMaster $faster_master
            set slow_faster [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
            set fast_faster [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
            if {$hold - ($fast - $fast_faster) < $hold_margin} {
                $driver swapMaster [[ord::get_db] findMaster $master]
                break
            }
            dict set touched_nets [[[$driver findITerm Y] getNet] getName] 1
            set setup [expr {$setup + $slow - $slow_faster}]
            set hold [expr {$hold - ($fast - $fast_faster)}]
            puts [format "eco: %s pad %s on %s, setup %.1f ps, hold %.1f ps" [get_full_name $pin] [$driver getName] \
                $faster $setup $hold]
            incr trimmed_late
            continue
        }
        remove_buffers [list [$driver getName]]
        dict set touched_nets [[$iterm getNet] getName] 1
        set setup [expr {$setup + $slow}]
        set hold [expr {$hold - $fast}]
        incr trimmed_late
    }
}

# Buffer again each input port of ECO_PORT_PATTERNS whose net reaches logic directly
# Repair restructured the logic behind axi_awvalid and took its port buffer with it.
set port_buffers 0
foreach pattern $::env(ECO_PORT_PATTERNS) {
    foreach port [get_ports -quiet -filter "direction == input" $pattern] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        set loads {}
        set bare 0
        foreach iterm [$net getITerms] {
            lappend loads [get_pins [pin_name $iterm]]
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare || ![llength $loads]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        set cell [insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $loads -location [list $x $y] \
            -buffer_name port_buffer -net_name port_buffer_net]
        foreach term [$cell getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                dict set touched_nets [[$term getNet] getName] 1
            }
        }
        puts "eco: input [get_full_name $port] buffered again by [$cell getName]"
        incr port_buffers
    }
}
puts "eco: $trimmed_late capture pads taken off or made faster after extraction, $port_buffers input ports buffered again"
if {$trimmed_late || $port_buffers} {
    eco_commit
    eco_extract
    eco_slacks "after the last trims, extracted"
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 12 -sort_by_slack] {
        puts [format "eco: %.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay max -slack_max 0 -group_path_count 12 -fields {fanout cap slew} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators

# Fill the rows again and save
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
write_db $results/5_route.odb
puts "eco: written $results/5_route.odb"
