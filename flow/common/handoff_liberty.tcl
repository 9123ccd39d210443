# Timing model of one corner and mode

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
puts "handoff: $design model, $mode mode at $corner"

# Load this corner alone, so that the model gets its own clock-to-output
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints behind the tree, without driving cells
# The top's constraints set a driving cell on every input in every mode, and
# its delay would go into each arc of the model. The command is stubbed while
# they are read.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Check that no driving cell got through
set check $::env(HANDOFF_WORK)/${design}_${corner}_${mode}.read.sdc
write_sdc $check
set lines [open $check]
set drivers [regexp -all -line {^set_driving_cell} [read $lines]]
close $lines
if {$drivers} {
    puts "Error: $drivers set_driving_cell lines were read"
    exit 1
}

# Write the model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_${corner}_${mode} $::env(HANDOFF_LIB)
puts "handoff: written $::env(HANDOFF_LIB)"
