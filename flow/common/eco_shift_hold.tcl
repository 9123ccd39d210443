# Shift hold endpoints for the timing ECO

# The flow repairs hold in func mode alone, and in shift the trees take scan_clk by other ways. This session
# lists each endpoint that misses hold in shift, on the routed layout extracted as sign-off does, for the
# func session of the ECO to pad.
set results $::env(RESULTS_DIR)
puts "eco: shift hold of $::env(DESIGN_NAME) from $::env(ECO_INPUT)"

# Load both corners and the routed layout
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $results/$::env(ECO_INPUT)

# Extract as the func session does
dict for {layer ohms} $::env(ECO_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
set spef $results/5_4_eco_shift.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Read the shift constraints behind the built tree
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
puts [format "eco: shift, hold %.1f ps (%d ends failing)" [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::endpoint_violation_count min]]

# List the endpoints short of the margin
set listed [open $results/5_4_eco_shift_hold.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SHIFT_HOLD_MARGIN)] {
    set pin [get_property $path endpoint]
    puts $listed [format "%s %.2f" [get_full_name $pin] [get_property $path slack]]
    incr count
}
close $listed

# List the endpoints within ECO_SHIFT_LIST_MARGIN ps of hold in shift, so that the func session's setup recovery
# takes no delay off a path that shift hold needs
set listed [open $results/5_4_eco_shift_slack.txt w]
set near 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SHIFT_LIST_MARGIN)] {
    puts $listed [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr near
}
close $listed
puts "eco: $near endpoints within $::env(ECO_SHIFT_LIST_MARGIN) ps of hold in shift"
file delete $spef
puts "eco: $count endpoints short of $::env(ECO_SHIFT_HOLD_MARGIN) ps of hold in shift"
