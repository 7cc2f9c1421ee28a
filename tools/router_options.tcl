# Options of the router's own commands, beyond OpenROAD's, for each level.
# The layout settings source this file and pass the lists on unchanged.

# The tree builder's skew bound, which OpenROAD's command does not take.
set router_clock_tree_args(partition) {}
set router_clock_tree_args(top) {-max_skew 30}
