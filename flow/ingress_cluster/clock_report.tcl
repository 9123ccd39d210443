# Top clock insertion report

set stage $::env(STAGE)
set corner $::env(CLOCK_CORNER)
puts "clocks: $stage at the $corner corner"

# Load one corner and the stage's database
foreach lib $::env(CLOCK_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
if {[string match {[56]_*} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Take the partition's own insertion, read from its timing view
set partition_late $::env(PARTITION_INSERTION_LATE)
set partition_early $::env(PARTITION_INSERTION_EARLY)

# Gather the rising arrival at each core_clk and cfg_clk sink by kind
set groups {partitions srams top_flops cfg_flops divider}
foreach group $groups {
    dict set low $group inf
    dict set high $group -inf
    dict set count $group 0
}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk] [get_pins -hierarchical */core_clk]] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set clock [get_property [lindex $clocks 0] name]
    if {$ref eq "ingress_port"} {
        if {[get_property $pin name] ne "core_clk"} continue
        set group partitions
    } elseif {[string match fakeram* $ref]} {
        set group srams
    } elseif {[string match u_cfg_divider.* [get_full_name $cell]]} {
        # The divider talks to itself alone, and starts cfg_clk from the trunk
        set group divider
    } elseif {$clock eq "cfg_clk"} {
        set group cfg_flops
    } elseif {$clock eq "core_clk"} {
        set group top_flops
    } else {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set high $group [expr {max([dict get $high $group], $late)}]
    dict set low $group [expr {min([dict get $low $group], $early)}]
    dict incr count $group
}

# Print the insertion of each group and the spread across both levels
set out [open $::env(CLOCK_REPORT) w]
foreach group $groups {
    set line [format "%-12s %6d pins  insertion %6.1f to %6.1f ps" $group [dict get $count $group] \
        [dict get $low $group] [dict get $high $group]]
    puts $out $line
    puts "clocks: $line"
}
set inside_low [expr {[dict get $low partitions] + $partition_early}]
set inside_high [expr {[dict get $high partitions] + $partition_late}]
set line [format "%-12s        insertion %6.1f to %6.1f ps (pin arrival and the partition's own %.1f to %.1f ps)" \
    partition_flops $inside_low $inside_high $partition_early $partition_late]
puts $out $line
puts "clocks: $line"
set all_low [expr {min($inside_low, [dict get $low srams], [dict get $low top_flops])}]
set all_high [expr {max($inside_high, [dict get $high srams], [dict get $high top_flops])}]
set line [format "core_clk     spread %.1f ps across both levels, latest %.1f ps" [expr {$all_high - $all_low}] $all_high]
puts $out $line
puts "clocks: $line"

# Read cfg_clk_out at its port buffer, since the AXI4-Lite budgets count from the pin
set driver [get_pins -of_objects [get_nets cfg_clk_out] -filter "direction == output"]
set line [format "cfg_clk_out  pin driver %.1f to %.1f ps, cfg_flops from %.1f ps" [get_property $driver arrival_min_rise] \
    [get_property $driver arrival_max_rise] [dict get $low cfg_flops]]
puts $out $line
puts "clocks: $line"
close $out
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
