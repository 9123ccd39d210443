# Pin rows along an edge

# Return the ports that match a pattern, bits in ascending order
proc ports_in_order {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} { lappend names $name }
    }
    lsort -dictionary $names
}

# Spread pins evenly from x_from to x_to (um) along the north or south edge
proc place_pin_row {names edge x_from x_to layer} {
    if {![llength $names]} { return }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set y [expr {$edge eq "north" ? double([$die yMax]) / $dbu : double([$die yMin]) / $dbu}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {double([$tech_layer getPitchX]) / $dbu}]
    set offset [expr {double([$tech_layer getOffsetX]) / $dbu}]
    set step [expr {($x_to - $x_from) / [llength $names]}]
    if {$step < 2 * $pitch} {
        error "pins: [llength $names] pins do not fit between $x_from and $x_to um on the $edge edge"
    }
    set index 0
    foreach name $names {
        set x [expr {$x_from + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $names] on the $edge edge from [format %.2f $x_from] to [format %.2f $x_to] um"
}
