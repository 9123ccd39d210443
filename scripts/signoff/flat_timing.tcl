# Flat timing across both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set tag ${mode}_${corner}
puts "flat: $mode mode at the $corner corner"

# Check the inputs before the long reads
foreach name {FLAT_LIBS TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF TOP_SDC PARTITION_SDC} {
    foreach path $::env($name) {
        if {![file readable $path]} {
            puts "flat: FAIL $name names a missing file $path"
            exit 1
        }
    }
}
file mkdir $out_dir

# Read the corner's Liberty, without the partition's timing views
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
puts "flat: [llength $::env(FLAT_LIBS)] Liberty files read"

# Link the top over the partition's own netlist
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ingress_cluster
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ingress_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
    puts "flat: FAIL [llength $partitions] ingress_port instances linked, wanted 8"
    exit 1
}
puts "flat: linked, partitions $partitions"

# Annotate both levels, one partition SPEF for each copy
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# Check the annotation
# A driver of a net without loads (unused SRAM outputs, a full adder's spare
# output) has no SPEF entry and is no fault. The list is only read when it is
# short, because listing a badly cut SPEF's drivers takes far longer than the
# run itself.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "flat: FAIL parasitic annotation report not understood"
    exit 1
}
puts "flat: parasitics read, $unannotated drivers unannotated, $partial partially annotated"
if {$partial} {
    puts "flat: FAIL $partial drivers partially annotated"
    exit 1
}
if {$unannotated > 10000} {
    puts "flat: FAIL $unannotated drivers unannotated"
    exit 1
}
if {$unannotated} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    regexp {unannotated drivers.\n(.*)Found} $annotation -> listed
    set loaded {}
    foreach name [regexp -all -inline {\S+} $listed] {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        puts "flat: FAIL [llength $loaded] drivers with loads unannotated, [lrange $loaded 0 4]"
        exit 1
    }
    puts "flat: the $unannotated unannotated drivers have no loads"
}

# Read the top's constraints on the built tree
# Each port budget counts from the register that the top's own session picks at this corner (written by
# flat_reference.tcl), since over the flat netlist the helper's mean would take in every partition register.
set ::flat_references {}
set file [open $::env(FLAT_REFERENCES)]
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2} {
        puts "flat: FAIL unparsed reference line: $line"
        exit 1
    }
    dict set ::flat_references {*}$line
}
close $file
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
rename ::source ::__top_source
proc ::source {args} {
    uplevel 1 [linsert $args 0 ::__top_source]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
            if {![dict exists $::flat_references $clock]} {
                error "no reference register of the top's session for $clock"
            }
            set pin [get_pins -quiet [dict get $::flat_references $clock]]
            if {$pin eq ""} {
                error "reference register pin [dict get $::flat_references $clock] not found"
            }
            return [list -clock $clock -reference_pin $pin]
        }
    }
}
read_sdc $::env(TOP_SDC)
rename ::source {}
rename ::__top_source ::source
puts "flat: port budgets count from [join [lmap {clock pin} $::flat_references {string cat $clock " " $pin}] {, }]"
set_propagated_clock [all_clocks]
puts "flat: top constraints read, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Apply the partition's constraints to each copy
# The partition's SDC is sourced under current_instance with its clock, port
# budget, driver, case and derate commands turned off, since the top's clocks,
# modes and real drivers reach every copy. Its exceptions are kept, with
# rx_clk named as the copy's own rx_clkN. An exception from or to a partition
# port is a boundary budget, which the top's end-to-end constraint replaces in
# a flat run, so it is left out too.
set skipped_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_timing_derate set_case_analysis unset_case_analysis
    set_driving_cell set_load set_input_transition set_input_delay set_output_delay
}
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
set shimmed [concat $skipped_commands $exception_commands get_ports get_clocks all_inputs all_outputs source]

proc partition_port_marker {args} {
    return [list partition_port {*}$args]
}

# OpenSTA reads each caller's command text as a list to name the SDC line, so
# no command on the stack may hold {*}.
proc partition_exception {command args} {
    if {[string first partition_port $args] >= 0} {
        incr ::partition_counts(boundary)
        return
    }
    for {set index 0} {$index < [llength $args] - 1} {incr index} {
        set option [lindex $args $index]
        if {[string match -*from $option] || [string match -*to $option] || $option eq "-through"} {
            if {[lindex $args $index+1] eq ""} {
                lappend ::partition_empty "$command $args"
            }
        }
    }
    incr ::partition_counts(applied)
    uplevel 1 [linsert $args 0 ::__flat_$command]
}

proc apply_partition_sdc {instance number sdc} {
    global skipped_commands exception_commands shimmed
    set ::partition_number $number
    array unset ::partition_counts
    unset -nocomplain ::partition_empty
    foreach command $shimmed {
        rename ::$command ::__flat_$command
    }
    foreach command $skipped_commands {
        proc ::$command {args} "incr ::partition_counts(skipped) ; return {}"
    }
    foreach command $exception_commands {
        proc ::$command {args} [format {uplevel 1 [linsert $args 0 partition_exception %s]} $command]
    }
    proc ::get_ports {args} { partition_port_marker {*}$args }
    proc ::all_inputs {args} { partition_port_marker inputs }
    proc ::all_outputs {args} { partition_port_marker outputs }
    proc ::get_clocks {args} {
        set names [lmap arg $args {
            lmap name $arg { expr {$name eq "rx_clk" ? "rx_clk$::partition_number" : $name} }
        }]
        set call [linsert [concat {*}$names] 0 ::__flat_get_clocks]
        uplevel 1 $call
    }
    proc ::source {path} {
        if {[file tail $path] eq "sdc.tcl"} {
            return {}
        }
        uplevel 1 [list ::__flat_source $path]
    }
    proc ::at_mean_arrival {clock} {
        return [list -clock $clock]
    }

    current_instance $instance
    set failed [catch {uplevel #0 [list ::__flat_source $sdc]} message options]
    current_instance

    foreach command $shimmed {
        rename ::$command {}
        rename ::__flat_$command ::$command
    }
    rename ::at_mean_arrival {}
    if {!$failed && [info exists ::partition_empty]} {
        set failed 1
        set message "exceptions that match nothing: [lrange $::partition_empty 0 2]"
        set options {-errorinfo {}}
    }
    if {$failed} {
        puts "flat: FAIL partition constraints on $instance: $message"
        puts [dict get $options -errorinfo]
        exit 1
    }
    foreach kind {applied boundary skipped} {
        if {![info exists ::partition_counts($kind)]} {
            set ::partition_counts($kind) 0
        }
    }
    puts "flat: $instance: $::partition_counts(applied) exceptions applied,\
        $::partition_counts(boundary) at its ports left out, $::partition_counts(skipped) other commands left out"
}

# Keep the real at_mean_arrival for the top, saved around each copy
rename ::at_mean_arrival ::__flat_top_at_mean_arrival
foreach instance $partitions {
    regexp {(\d+)$} $instance -> number
    apply_partition_sdc $instance $number $::env(PARTITION_SDC)
}
rename ::__flat_top_at_mean_arrival ::at_mean_arrival

# Report setup and hold
set report [open $out_dir/timing_$tag.rpt w]
puts $report "flat timing, $mode mode, $corner corner (ps)"
foreach {check min_max} {setup max hold min} {
    set wns [worst_slack -$min_max]
    set tns [total_negative_slack -$min_max]
    set line [format "%s wns %.2f tns %.2f" $check $wns $tns]
    puts $report $line
    puts "flat: $line"
}
close $report
report_checks -path_delay max -group_path_count 5 -format end -digits 2 > $out_dir/paths_${tag}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 2 > $out_dir/paths_${tag}_hold.rpt
report_checks -path_delay max -digits 2 -format full_clock_expanded >> $out_dir/paths_${tag}_setup.rpt
report_checks -path_delay min -digits 2 -format full_clock_expanded >> $out_dir/paths_${tag}_hold.rpt
puts "flat: worst paths written to $out_dir/paths_${tag}_*.rpt"

# Dump clock arrivals and lane captures for the functional mode
if {$mode ne "func"} {
    puts "flat: done"
    exit 0
}

# Write the arrival at every register and SRAM clock pin
set dump [open $out_dir/clock_pins_$corner.txt w]
puts $dump "# pin clocks late_ps early_ps, $corner corner"
set clock_pins [all_registers -clock_pins]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach sram $srams {
    lappend clock_pins [get_pins -of_objects $sram -filter "direction == input && name == clk"]
}
set written 0
foreach pin $clock_pins {
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {![llength $clocks]} {
        set clocks none
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $dump "[get_full_name $pin] [join $clocks ,] $late $early"
    incr written
}
close $dump
puts "flat: $written clock pins written ([llength $srams] SRAMs)"

# Write the capture path of every lane pin, late and early
set dump [open $out_dir/lane_paths_$corner.txt w]
puts $dump "# port pin endpoint analysis data_from_pin_ps clock_arrival_ps, $corner corner"
set lane_pins 0
set captures 0
foreach instance $partitions {
    regexp {(\d+)$} $instance -> number
    set ports [get_ports "rx${number}_lane_data[*] rx${number}_lane_start[*] rx${number}_lane_marker[*]"]
    incr lane_pins [llength $ports]
    foreach min_max {max min} {
        set ends [find_timing_paths -from $ports -path_delay $min_max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            set path [$end path]
            set start [$path start_path]
            set data [expr {([$end data_arrival_time] - [$start arrival]) * 1e12}]
            set clock [expr {[[$end target_clk_path] arrival] * 1e12}]
            puts $dump [format "%s %s %s %s %.3f %.3f" $number [get_full_name [$start pin]] \
                [get_full_name [$end pin]] $min_max $data $clock]
            incr captures
        }
    }
}
close $dump
puts "flat: $lane_pins lane pins, $captures capture paths written"
puts "flat: done"
