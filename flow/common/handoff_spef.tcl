# Extraction for the hand-off

set corner $::env(HANDOFF_CORNER)
puts "handoff: extracting $::env(HANDOFF_DESIGN) at $corner"

# Read the routed layout
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Give the cuts the resistance that sign-off's extraction uses, since the
# kit's technology LEF leaves it out
dict for {layer ohms} $::env(HANDOFF_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: written $::env(HANDOFF_SPEF)"
