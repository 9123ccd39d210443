# Synthesis script

set design   $::env(DESIGN_NAME)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports
puts "synthesis: $design into $netlist"

# Read the slow corner, every threshold named
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIB_FILES)
set_thread_count $::env(NUM_CORES)

# Keep registers as written, so that the RTL and netlist pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Weigh the leakiest threshold to hold the share of SLVT cells down
set_layout_estimate -figures [list {*}$::env(SYNTH_LAYOUT_FIGURES) leak_price $::env(SYNTH_LEAK_PRICE)]

# Infer clock gates on wide enables
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

# Build register arrays of any size from flops
set_memory_limit $::env(SYNTH_MEMORY_MAX_BITS)

# Read the design
foreach dir $::env(VERILOG_INCLUDE_DIRS) {
    read_rtl -include $dir
}
read_rtl -top $design {*}$::env(VERILOG_FILES)

# Read the constraints of the implementation mode
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SDC_FILE)

# Build the netlist
puts "synthesis: mapping"
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages
report_results
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_count 20 > $reports/checks.rpt
write_register_record $reports/registers.tsv
write_netlist $netlist
puts "synthesis: done"
