# Read-back of the hand-off views

set design $::env(HANDOFF_DESIGN)

# Run one read, and stop the session on its error
# The report script fails any warning between the begin and end lines.
proc view_read {kind path body} {
    puts "readback: begin $kind $path"
    if {![file exists $path]} {
        puts "Error: $path is missing"
        exit 1
    }
    if {[catch {uplevel 1 $body} message]} {
        puts "Error: $kind $path: $message"
        exit 1
    }
    puts "readback: end $kind $path"
}

# Liberty views, each alone
foreach lib [expr {[info exists ::env(READBACK_LIBERTY)] ? $::env(READBACK_LIBERTY) : {}}] {
    set before [llength [get_lib_cells -quiet */$design]]
    view_read liberty $lib { read_liberty $lib }
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != $before + 1} {
        puts "Error: $lib holds no cell $design"
        exit 1
    }
    set cell [lindex $cells end]
    puts "readback: liberty $lib library [[$cell liberty_library] name] cell $design\
        pins [llength [get_lib_pins -quiet [get_full_name $cell]/*]]"
}

# Netlist against this corner's libraries
if {[info exists ::env(READBACK_NETLIST)]} {
    foreach lib $::env(READBACK_LIBS) {
        read_liberty $lib
    }
    view_read verilog $::env(READBACK_NETLIST) {
        read_verilog $::env(READBACK_NETLIST)
        link_design $design
    }
    puts "readback: verilog $::env(READBACK_NETLIST) instances [llength [get_cells *]]\
        scan flops [llength [get_cells -filter {ref_name =~ SDF*}]]\
        blocks [llength [get_cells -filter {ref_name == ingress_port}]]"
}

# Parasitics on every driver that has a load
if {[info exists ::env(READBACK_SPEF)]} {
    view_read spef $::env(READBACK_SPEF) { read_spef $::env(READBACK_SPEF) }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    puts "readback: spef $::env(READBACK_SPEF) unannotated with loads [llength $loaded] partial $partial"
    if {[llength $loaded] || $partial} {
        puts "Error: drivers without parasitics, [lrange $loaded 0 4]"
        exit 1
    }
}

# Constraints, with the worst slack as a sign that they time the design
if {[info exists ::env(READBACK_SDC)]} {
    view_read sdc $::env(READBACK_SDC) { read_sdc $::env(READBACK_SDC) }
    puts "readback: sdc $::env(READBACK_SDC) clocks [llength [all_clocks]]\
        setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
}
puts "readback: done"
