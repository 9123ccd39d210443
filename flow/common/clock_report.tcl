# Clock insertion and skew at one corner

set stage $::env(STAGE)
set corner $::env(VIEW_CORNER)
puts "clocks: $stage at the $corner corner in func mode"

# Load the corner and the stage's database
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "6_final" && [file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -global_routing
}

# Write latency and skew of every clock
set report $::env(CLOCK_REPORT)
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
puts "clocks: written $report"
