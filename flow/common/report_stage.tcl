# Stage timing in one mode

set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
puts "report: $stage in $mode mode at the slow corner"

# Load the slow corner and the stage's database
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl

# Read the constraints of the mode, behind the tree once it is built
if {![string match {[123]_*} $stage]} {
    set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS_SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {[string match {[56]_*} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Read the constraints again on the propagated tree. Read first, the port
# budgets count from a register chosen among ideal clocks, all alike.
if {[info exists ::clock_tree_built]} {
    read_sdc $::env(CONSTRAINTS_SDC)
    set_propagated_clock [all_clocks]
}

# Write slacks and the worst paths
set report $::env(REPORTS_DIR)/${stage}_$mode.rpt
set out [open $report w]
puts $out "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $out "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $out "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $out
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 2 -sort_by_slack -digits 1 >> $report
report_design_area >> $report
puts "report: written $report"
