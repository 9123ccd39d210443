# Clock path thresholds on the routed layout, ahead of the timing ECO

# Each cell whose name matches one of ECO_CLOCK_FAST_CELLS takes the ECO_CLOCK_FAST_VT master of its footprint,
# and each that matches one of ECO_CLOCK_SLOW_CELLS the ECO_CLOCK_SLOW_VT master. A master of the same footprint
# needs no new placement or wiring. The sessions of the timing ECO then start from the layout written here.
set results $::env(RESULTS_DIR)
puts "eco: clock path thresholds of $::env(DESIGN_NAME) from $::env(ECO_INPUT)"
read_db $results/$::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_clock_swap {patterns vt} {
    global block db
    set swapped 0
    foreach pattern $patterns {
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            incr matched
            set old [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $old -> base current]} {
                error "eco: [$inst getName] is a $old, which has no threshold variants"
            }
            if {$current eq $vt} continue
            set master [$db findMaster ${base}$vt]
            if {$master eq "NULL"} { error "eco: no master ${base}$vt for [$inst getName]" }
            # Cells that the tree's build holds from repair are let go for the swap alone
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $master
            $inst setDoNotTouch $held
            puts "eco: [$inst getName] from $old to ${base}$vt"
            incr swapped
        }
        if {!$matched} { error "eco: no cell matches $pattern" }
    }
    return $swapped
}

set fast [eco_clock_swap $::env(ECO_CLOCK_FAST_CELLS) $::env(ECO_CLOCK_FAST_VT)]
set slow [eco_clock_swap $::env(ECO_CLOCK_SLOW_CELLS) $::env(ECO_CLOCK_SLOW_VT)]
puts "eco: $fast clock path cells to $::env(ECO_CLOCK_FAST_VT), $slow to $::env(ECO_CLOCK_SLOW_VT)"
write_db $results/5_4_eco_clock.odb
puts "eco: written $results/5_4_eco_clock.odb"
