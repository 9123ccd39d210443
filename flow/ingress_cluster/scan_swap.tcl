# Top scan flop swap

# Swap the top's flops for scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Read the constraints again, since the swap made new instances
read_sdc $::env(CONSTRAINTS_SDC)
