# Port partition floorplan

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Read the constraints again, since the swap made new instances
read_sdc $::env(CONSTRAINTS_SDC)

# Keep each lane's capture registers in its own quarter of a strip along the
# north edge, lane 0 at the west, under the lane's pins. The strip is sized
# from the cell area of one lane at STRIP_DENSITY. The deskew FIFO entries are
# left to the placer, which keeps most of them in the northern third. Held in
# a region, they piled up at its south edge with their read muxes, and global
# routing overflowed on a quarter of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lanes 4
set quarter [expr {([$core xMax] - [$core xMin]) / $lanes}]
set row 0.27
for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern [regexp -all -inline {\S+} $::env(STRIP_INSTANCES)] {
            if {[string match [string map [list LANE $lane] $pattern] $name]} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                break
            }
        }
    }
    set strip_height [expr {ceil($area / $::env(STRIP_DENSITY) / ($quarter / double($dbu)) / $row) * $row}]
    set x_from [expr {[$core xMin] + $lane * $quarter}]
    set region [odb::dbRegion_create $block lane_strip_$lane]
    odb::dbBox_create $region $x_from [expr {[$core yMax] - round($strip_height * $dbu)}] \
        [expr {$x_from + $quarter}] [$core yMax]
    set group [odb::dbGroup_create $region lane_strip_$lane]
    foreach inst $members { $group addInst $inst }
    puts [format "floorplan: lane %d, %d cells (%.0f um2) in a strip %.2f um high" $lane [llength $members] $area $strip_height]
}
