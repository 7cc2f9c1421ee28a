# Options of the router's own commands, beyond OpenROAD's, for each level.
# The layout settings source this file and pass the lists on unchanged.

# The tree builder's skew bound, which OpenROAD's command does not take.
set router_clock_tree_args(partition) {}
set router_clock_tree_args(top) {-max_skew 30}

# Crosstalk cures of the router's repair, which run without a sign-off aim
# on nets into and over hardened blocks. No limit of ours asks for them. At
# the top nearly every net runs to or over a partition, and at global route
# they buffered 16,274 nets that setup repair then took out again. Each
# stage runs this after it loads the design.
set router_repair_setup(partition) {}
set router_repair_setup(top) {set_signoff_parts -noise_cures 0}
