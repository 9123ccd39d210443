# Outline from the synthesized area

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "outline: synthesized cell area [format %.1f $area] um2"

# Grow it, fix the width and round the height to whole rows
set row 0.27
set margin $::env(OUTLINE_MARGIN)
set width $::env(OUTLINE_WIDTH)
set core_width [expr {$width - 2 * $margin}]
set core_area [expr {$area * $::env(OUTLINE_GROWTH) / $::env(OUTLINE_UTILIZATION)}]
set core_height [expr {ceil($core_area / $core_width / $row) * $row}]
set height [expr {$core_height + 2 * $margin}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $width $height $core_width $core_height]

# Write the outline for the floorplan
set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts $out [format "export CELL_AREA_SYNTH = %.1f" $area]
close $out
