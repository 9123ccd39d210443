# Views of a level for the level above

set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set results $::env(RESULTS_DIR)
puts "views: $::env(DESIGN_NAME) at the $corner corner in $mode mode"

# Load one corner only, so that its view gets its own clock-to-output
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $results/6_final.odb
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl

# Read the mode's constraints without driving cells, behind the tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
if {[file exists $results/6_final.spef]} {
    read_spef $results/6_final.spef
} else {
    estimate_parasitics -global_routing
}

# Write the timing model without source latency, and the abstract once. The functional view keeps the
# corner's name alone, since it serves the layout and sign-off; the shift view serves the level above's
# own timing checks in shift mode.
set_clock_latency -source 0 [all_clocks]
set view $results/$::env(DESIGN_NAME)_$corner[expr {$mode eq "func" ? "" : "_$mode"}].lib
write_timing_model $view
if {$mode eq "func" && $corner eq [lindex $::env(CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
}
puts "views: written $view"
