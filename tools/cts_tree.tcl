# Clock tree bounds

# Bound the tree builder's skew and slew in its own options
set tree_args [list -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
