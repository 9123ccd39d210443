# Reference registers of the top's port budgets, as the top's own session picks them

# The top's constraints count each port budget from the register nearest the mean clock arrival (the sign-off
# helper's at_mean_arrival). Over the flat netlist that mean takes in every partition register, so the flat
# session would pick a later register than the top's own session does, which the block's budgets are written
# against. This session reads the top alone, on the partition's timing view of the corner, as sign-off does,
# and writes the register that each clock's budgets count from.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_REFERENCES)
puts "reference: $mode mode at the $corner corner"
foreach name {FLAT_LIBS FLAT_PARTITION_LIB TOP_NETLIST TOP_SPEF TOP_SDC} {
    foreach path $::env($name) {
        if {![file readable $path]} {
            puts "reference: FAIL $name names a missing file $path"
            exit 1
        }
    }
}
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_PARTITION_LIB)] {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design ingress_cluster
read_spef $::env(TOP_SPEF)

# Note each clock's reference register as the helper returns it while the constraints are read
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set ::flat_references {}
rename ::source ::__reference_source
proc ::source {args} {
    uplevel 1 [linsert $args 0 ::__reference_source]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::__reference_at_mean] eq ""} {
        rename ::at_mean_arrival ::__reference_at_mean
        proc ::at_mean_arrival {clock} {
            set result [::__reference_at_mean $clock]
            set index [lsearch -exact $result -reference_pin]
            if {$index < 0} {
                error "at_mean_arrival $clock gave no reference pin: $result"
            }
            dict set ::flat_references $clock [get_full_name [lindex $result $index+1]]
            return $result
        }
    }
}
read_sdc $::env(TOP_SDC)
rename ::source {}
rename ::__reference_source ::source

if {[dict size $::flat_references] == 0} {
    puts "reference: FAIL the constraints asked for no reference register"
    exit 1
}
set file [open $out w]
dict for {clock pin} $::flat_references {
    puts $file "$clock $pin"
    puts "reference: $clock counts from $pin"
}
close $file
puts "reference: done"
