# Constraints of one mode, as sign-off reads them

set mode $::env(SIGNOFF_MODE)
puts "handoff: $::env(HANDOFF_DESIGN) constraints, $mode mode"

# Read the slow corner with its parasitics, since the top's port budgets
# follow the clock arrivals
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_OUT_SDC)
puts "handoff: written $::env(HANDOFF_OUT_SDC)"
